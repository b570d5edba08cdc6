# Wide-memory derivative: release 1.5's layout settings on four 256x256 SRAMs, one per stream
source flow/mayenne_compact_settings.tcl

# Kit: the wider macro, whose Liberty stays last among the slow libraries
set sram_master fakeram7_256x256
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs [lreplace $slow_libs end end $lib_dir/$sram_master.lib]

# Macros
set sram_count 4
set sram_width 33.25

# Pins stay at release 1.5's places
set pin_remap 0

# Two facing pairs, each macro pair around a channel that two streams share (27.135 um
# wide), the backs of the middle macros abutting
set sram_arrangement shared
