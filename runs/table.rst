Runs
====

Every run of the block has a row here, and a run that decided something also has
its own record in this folder. Timing is setup at the slow corner in ps, for the
worst clock (``core_clk`` in every run so far). Placed runs are timed with ideal
clocks and estimated parasitics, and overflow is then the final density overflow
of global placement. Hold is first timed after the clock tree and DRC after
routing, so those columns read n/a before. Area is the design area in um2 with
the eight SRAMs, and cells are standard cells without the SRAMs and tap cells.
All rows so far were made at commit ``746ff10``.

=================  =======  =============  =======  =======  ======  ========  =====  ==========  =======  =========================================
run                commit   stage          WNS      TNS      hold    overflow  DRC    area        cells    notes
=================  =======  =============  =======  =======  ======  ========  =====  ==========  =======  =========================================
first-place        746ff10  placed         25.4     0.0      n/a     0.0986    n/a    18,004      37,125   depth 7, main checkout (First placement)
depth5-bench       746ff10  RTL testbench  n/a      n/a      n/a     n/a       n/a    n/a         n/a      stream_gbps 100, 6 of 10 runs pass (Crossing FIFO depth)
depth5-place       746ff10  placed         32.6     0.0      n/a     0.0998    n/a    17,572      35,698   depth 5
depth6-bench       746ff10  RTL testbench  n/a      n/a      n/a     n/a       n/a    n/a         n/a      stream_gbps 120, 8 of 10 runs pass, both fails pending
depth6-place       746ff10  placed         14.5     0.0      n/a     0.0995    n/a    17,824      36,683   depth 6
depth7-bench       746ff10  RTL testbench  n/a      n/a      n/a     n/a       n/a    n/a         n/a      stream_gbps 120, 8 of 10 runs pass, both fails pending
depth7-place       746ff10  placed         25.4     0.0      n/a     0.0986    n/a    18,004      37,125   depth 7, same results as first-place
depth6-core-sweep  746ff10  RTL testbench  n/a      n/a      n/a     n/a       n/a    n/a         n/a      workload at core 1.05 to 1.3 ns, idle blocks from 1.25 ns
depth7-core-sweep  746ff10  RTL testbench  n/a      n/a      n/a     n/a       n/a    n/a         n/a      workload at core 1.05 to 1.6 ns, no idle block
=================  =======  =============  =======  =======  ======  ========  =====  ==========  =======  =========================================
