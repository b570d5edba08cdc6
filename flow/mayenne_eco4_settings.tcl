# Release 1.9: release 1.4's settings, with release 1.5's pins kept in place
source flow/mayenne_compact_settings.tcl

# Pins stay at release 1.5's places
set pin_remap 0
