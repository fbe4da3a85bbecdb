r02: first placement of both levels
===================================

The slice outline was first derived from r01 as 150.1 x 43.7 um, and both levels were placed with scan
flops stitched in placement order.

The slice met the placed target at -10 ps. Its worst path was the scan output, from the last lockup latch
to ``scan_out[0]``; the worst functional path, from the forwarding select to the coalescer's interval test,
had +3.7 ps. The top missed by -401 ps, and every failing path was a scan path timed at the 0.8 ns clock in
func mode::

    u_slice_0 (scan_out)  ->  scan_out[13]        -401 ps
    scan_en               ->  u_slice_*/scan_en   -401 to -350 ps (flow SDC, scan_en free)
    scan_in[*]            ->  slice SI pins       -70 to -27 ps

Functional paths met, the worst being ``ntf_valid`` at +2.7 ps.

Two faults were found. The scan ports are budgeted at 40 % of the clock in every mode, so at speed their
long feeds down the die carried setup checks that have no meaning while scan is off. And the outline made
a die of 163 x 437 um, only 2.7:1, against the specification's rectangle about four times as tall as
wide. Both are fixed in r03.
