# Release 1.8: release 1.7's settings
source flow/mayenne_wide_1100_settings.tcl
