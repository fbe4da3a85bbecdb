r08: the ECO of release 1.1
===========================

Run r08 is the ECO that adds ``NTF_STALL_COUNT`` at 0x03C and the ``ID`` of version 1.1 to release 1.0's
final top (``make eco``), signed off by ``signoff/cna_top_eco.toml``. The ECO starts from the database that
``make`` rebuilds for release 1.0, whose routed DEF is byte for byte that of run r07, and it repeats exactly:
every ECO build of the same sources gave the same DEF. Its figures below come from the sign-off runs of
that build.

The delta
---------

The RTL change (``eco/rtl.patch``) touches ``cna_pkg``, ``cna_counters``, ``cna_axi_regs`` and ``cna_top``.
Synthesis of the patched RTL with the flow's own script gave 14,231 cells against release 1.0's 13,919, as
sign-off counts them.
``scripts/eco_delta.py`` pairs the registers of both syntheses by name and simulates every net of both over
the same 65,536 random patterns, drawn for each register output, macro output and port by its name. It found
34 new registers and 34 whose inputs read other values, and no changed output port::

    registers: 34 new, 34 changed; cells copied: 145, nets taken from the layout: 130
    changed: u_axi_regs.read_error_q$_DFFE_PP_
    changed: u_axi_regs.read_value_q[0]$_DFFE_PP_ ... read_value_q[31]$_DFFE_PP_
    changed: u_axi_regs.write_error_q$_DFFE_PP_

A structural comparison was tried first and failed: synthesis had restructured the logic of 2,213 unchanged
registers (pin swaps, buffering, other gate choices), so only a comparison of function serves. The
simulation only sorts the registers; the equivalence check proves the result.

The new registers' input cones are copied from the new synthesis, 145 cells, and a net whose function an old
net has, driven by an instance that the routed layout still holds, is taken from that instance (130
connections). The changed registers keep their released logic, since removing it would move start cells, and
``flow/eco.tcl`` extends it. Each bit of the read value takes an AO21 (AO211 for bit 0, which also sets
``ID`` bit 0 at word 0) that ORs in the stall count at word 0x00F while ``clk_phase`` is high. The read error
and the write error each take an AND that clears them when a read or a write of word 0x00F is taken. The
script fails unless the registers that it rectifies are exactly those that the delta lists.

Where the cells went
--------------------

The 32 count registers stand beside their counterparts in the notification counter, 32 bits down, in the
north-west corner of the north band; the carry and the registered valid stand beside that counter's carry.
Rectifying cells stand beside the register they feed, and every other cell at the mean of the cells it
connects to. All 1.0 cells were locked while the new ones were legalized into sites freed from fill: 27 of
them moved more than one row from their target, the farthest 21 um, because the band has no larger gap
nearer. Where four or more new pins read one net of the layout, a tap buffer of their own drives them.

The new registers take a leaf buffer of their own, ``BUFx8_ASAP7_75t_L`` like the notification counter's,
from the same branch net. They open the eight chains, four or five a chain, right after each chain's input
gate at the north ports, ahead of the repeaters toward the chain's first flop, so the chains run 515 to 516
flops. Repair (``repair_design``, ``repair_timing``) then ran with every start cell and net held, and added
61 buffers on new nets. A scripted round on the routed database put a delay buffer ahead of each of the 8
endpoints whose hold the ECO had taken below the flow's 20 ps margin (or below its start, where that was
lower), and routed them. The fill went back wherever no new cell stands.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r07)
     - Release 1.1 (r08)
   * - placed cells of the top
     - 26,827
     - 27,164 (337 added; none moved, resized or removed but 1,470 fill cells)
   * - nets rerouted
     -
     - 510 (337 new, 173 of the start)
   * - setup, func and bist, SS / FF
     - +18.0 / +165.0 ps
     - +18.0 / +164.7 ps
   * - hold, func and bist, SS / FF
     - +27.4 / +11.8 ps
     - +27.6 / +11.7 ps
   * - setup, shift and capture, SS / FF
     - +519.6 / +661.4 ps
     - +519.6 / +661.4 ps
   * - hold, shift and capture, SS / FF
     - +30.2 / +13.4 ps
     - +30.3 / +14.4 ps
   * - static drop, VDD and VSS
     - 1.52 %
     - 1.52 %
   * - power at the workload
     - 237.7 mW
     - 237.8 mW
   * - routed wire
     - 322.7 mm
     - 327.5 mm
   * - top chains
     - 511 to 512 flops
     - 515 to 516 flops
   * - scan wiring
     - 12.93 %
     - 13.26 % (listed)

The ECO's own timing, from the flow's extraction against that of the start: 1,821 endpoints lost slack and
102 are new (``build/eco/cna_top/eco_lowered.txt`` lists every one with its slacks before and after). None
misses setup, and the 8 hold endpoints below target were repaired. The worst setup by the flow's
extraction went from +21.4 to +13.2 ps on the top's own paths, and the worst hold stayed at +17.2 ps. The new
leaf adds one load to its branch net, so the clock of 737 start registers under that branch moved by more
than 1 ps, by 2.4 ps at most; no register under the other branches moved. The new registers' clock arrives
within their neighbours' range (305.5 to 307.7 ps at SS against 305.7 to 309.4).

Frozen and goals::

    PASS  frozen       5 of 5 items passed (ports, pins, pin order, outline, placement)
    cells_added 337 (goal at most 400), cells_moved 0 (at most 0), nets_rerouted 510 (at most 600)

Sign-off counts no fill cell as a start cell of the placement. Listing the 1,470 fill cells under
``[frozen].except``, as first done, failed: ``1470 frozen.except names that match no change``. They are left
out of the table, and ``make eco-start-check`` holds the start to the rule instead::

    PASS  eco_start/cna_top_eco  551400 of 552870 start cells unchanged; 1470 fill cells under 337 new cells; 141 new fill cells

What failed on the way
----------------------

- The first placement copied the synthesis's cells as they were: x1 drivers on nets of 19 and 28 loads,
  and a registered valid 28 um from the counter, which left -381 ps. Tap buffers, the registered valid
  beside the counter, and repair on new cells and nets took it to met.
- The first chain insertion put the new registers before the nearest flop of a chain within 1.5 % of the
  shortest, which sent 16 of them to chains 120 to 290 um away and took the chains' first hop from the
  repeater chain's far end. Opening each chain right after its input gate keeps the new wire in the north
  band. The first flop of each chain is then reached from a register instead of the gated port, and sign-off
  timed that path at the core clock in func and bist: ``setup/func/SS: -0.25793 ns ... to
  u_ntf_merge.g_slice[2].u_skid.head_data_q[12]$_DFFE_PP_/SI``. scan_en is low in those modes, so the
  ECO's own func and bist constraints take no path into those eight scan inputs, and ``make
  scan-input-proof`` proves from the kit's Liberty function that a scan flop ignores SI while SE is low.
- The new registers were first created with their names' brackets unescaped, unlike the layout's other
  registers. Sign-off's parasitics then missed 97 nets and its power run stopped on ``net
  u_counters.count_q\[219\]$_DFFE_PP_ not found``. They are created with escaped names now.
- A leaf buffer placed beside the leaf it copies, to keep its wire on the branch net short, moved the start
  registers' clock as much (2.2 ps) and spread the new registers' arrival wider (300.5 to 309.3 ps), so it
  stands at the new registers' centre.

Left as it is: the new leaf moves the clock of 737 start registers by up to 2.4 ps. Every endpoint that
lost slack by it is listed and meets its target, and sign-off's slack and flat timing pass.
