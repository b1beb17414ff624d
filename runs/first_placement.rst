First placement
===============

The first full-size placement ran the floorplan, pins, macros, power grid, scan replacement, global
placement, chain stitching and detailed placement on the RTL of a working copy at 48 entries (between
commits ``295edbe`` and ``01f4086``). Timing was read at SS with ideal clocks, 5% derates and 3% setup
uncertainty.

===================  =========  ==========  ==========
after                WNS (ps)   TNS (ps)    hold (ps)
===================  =========  ==========  ==========
global placement     -21.9      -143.5      -6.1
detailed placement   -32.9      -203.1      +14.1
===================  =========  ==========  ==========

All 12,656 flops were replaced by scan flops and stitched into seven chains of 1,798 or 1,799 flops on
``clk`` and one of 64 on ``hclk``. ``scan_en`` reaches 12,763 pins through a three-level tree of 213 leaf
buffers. The grid takes 13.8% of the M5 tracks, 15.8% of M6 and 17.4% of M7.

The worst paths were in the core:

::

  Startpoint: u_core.u_tag_pipe.bypass_from_d$_DFFE_PP_
  Endpoint: u_core.u_tag_pipe.d_bank_write$_DFFE_PP_
     44   32.31   60.53   44.55  297.82 v rebuffer4102/Y (BUFx6f_ASAP7_75t_L)
      6   14.51  142.55  144.77  442.60 v _072561_/Y (OA332x1_ASAP7_75t_L)
      1   17.29  221.19  100.24 1025.74 ^ _092736_/Y (AO21x1_ASAP7_75t_L)
                                -32.89   slack (VIOLATED)
  Startpoint: u_core.u_write_back.job_set[0][0]$_DFFE_PP_
  Endpoint: u_core.u_banks.g_bank[0].g_slice[0].u_sram.u_macro
                                -24.67   slack (VIOLATED)

The first is the bank-write decision in D, which takes the bypassed tag word through the compare and the
bank conflict check. Its last gate drives 17 fF across the spine to the register. The second is the copy
engine's set address, which reaches every bank. Both are within the 5% of the period (56 ps) that this
stage allows, so the RTL was not changed for them. Small RTL changes moved WNS between -33 and +27 ps on
the same floorplan.

Three faults of this run were fixed in the next one: the M7 straps were 8.064 um apart, so no array of feed
points on the package's 40 um pitch landed on them; about 500 cells were placed inside the macros' halos;
and the scan-enable buffers had the names of nets, which the sign-off tool cannot read.
