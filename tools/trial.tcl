# Trials of laypnr, for a stage that builds something, measures it and takes it back
proc trial_begin {} {
    begin_trial
}
proc trial_undo {} {
    end_trial -undo
}
