First whole sign-off
====================

``make signoff`` ran from an empty build folder on a fresh checkout of commit ``a98ef89``, with 8 threads:
kit, synthesis, the layout stages to the GDS, the whole sign-off command, then the project's own checks.
It took 49 minutes, 11 minutes of them for the flow, and at most 10.7 GB of memory.

The clock tree was built in the functional mode with clock wires priced as M5 and the 24 memory clock
pins hung on the register tree afterwards. Hold was repaired at FF with the memories' 50 ps hold time
padded, which took about 9,700 buffers.

*Note of 2026-12-20:* the memories' hold time causes about a third of that padding. The run record *Hold
repair recovery* gives the classes (scan inputs, macro inputs, and register inputs from the input ports)
and their causes.

========================  ===========  ========  ===========  ==================================
after                     setup SS     TNS       hold FF      note
========================  ===========  ========  ===========  ==================================
clock tree, no repair     -61.9 ps     -2366 ps  -36.5 ps     clk latency 263 to 304 ps
clock tree, repaired      +26.6 ps     0         +5.6 ps
global route, repaired    +39.9 ps     0         +10.0 ps     4 edges in the 15% reserve, none
                                                              over their tracks
detailed route            +55.3 ps     0         +5.8 ps      0 markers, 0 antenna violations
sign-off, extracted       +54.1 ps     0         +5.9 ps      skew 23.8 ps, port skew 15.0 ps
========================  ===========  ========  ===========  ==================================

The sign-off verdict was FAIL. Apart from the pending rows, every check passed on its items except three:

::

  OPEN  gatesim      11 of 22 items passed, 1465 s
          fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
          ERROR 1.0 ns tb: scan_out is not 0
  OPEN  power        0 of 1 items passed, 734 s
  OPEN  ir           0 of 1 items passed, 734 s
  PASS  mutants      2 of 2 items passed, 2062 s
  PASS  goals        2 of 2 items passed, 0 s

The other checks (equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions) failed only on the rows of
signoff/pending that still named them, since nothing under those rows failed any more. Antenna is not
applicable, because the kit has no antenna rules.

The testbench checked in every cycle that ``scan_out`` is 0. That holds in the RTL only. In the final
netlist each ``scan_out`` carries the last flop of its chain, so every run on the final netlist stopped in
its first cycle, and the workload could give no activity for power and IR. The check was removed (the
chains are checked by the scan shift simulation), and the passing rows were cleared. The project's own
checks passed on the final netlist, DEF and GDS:

::

  PASS scan_shift: 8 chains, 12251 flops, every pattern out after exactly its chain length, 7222 cycles
  PASS fourstate: 11 control outputs known in 713 clk and 316 hclk cycles (rtl and netlist)
  PASS slvt: 0 of 65561 standard cells are SLVT (0.00%, limit 25%)
  PASS grid_share: 15.8% of the M6 tracks and 17.6% of the M7 tracks, limit 25% each; M5 13.8%
  PASS gds_layers: no shape above M7 in build/crummock_cc/final.gds: M8 0, M9 0, V7 0, V8 0, V9 0

Hold at FF is only 5.9 ps. No ECO was needed for this run, since nothing failed timing.

Gate-level simulation, power and IR were then run again on the same layout with the corrected testbench
(commit ``d386425``, ``signoff run --only gatesim,power,ir``). Gate-level simulation passed every run on
the synthesized and the final netlist from all four starts, and power passed at 133.2 mW. IR drop failed:

::

  OPEN  ir           0 of 2 items passed, 1008 s
          fail drop/VDD: 5.0233 % (at most 3), 35.2 mV at u_core.u_tag_pipe.g_tag_macro[1].u_tag.u_macro
          fail drop/VSS: 7.0301 % (at most 3), 49.2 mV at u_core.u_write_back.g_buffer[0].u_buffer.u_macro
  figures: power_mw=133.17 (macro 113.87, internal 89.87, switching 7.32, leakage 3.18)

Of the 133.2 mW, 113.9 mW is macro power. The sign-off command adds the specification's 1.6 and 0.9 mW a
macro (32.8 mW) to the power that the macros' Liberty views give for the workload, about 81 mW, although
those views carry placeholder energies and the specification takes 1.6 and 0.9 mW as each macro's whole
draw. The flow's own estimate, at 52 mW, had read 1.6% on VDD and 1.9% on VSS. The worst VSS point lies at
the write-back macro of slice 0 by the west edge, where the grid has not been examined yet. The drop stays
open in signoff/pending until both causes are worked through.
