Run 003 and 004: two-engine floorplan and the channel wires
===========================================================

With two engines the 3:2 outline at 62% utilization is a core of 341.3 x
227.6 um. The 166.6 um symbol-buffer banks fill the north of it and leave no
room for the engine memories and a logic strip below them, so the floorplan
puts each engine's seven small memories beside its band, standing on the
band's south edge, with the logic in the strip under the band.

The first placement missed setup by 219 ps at SS with 5% variation. The
worst paths ended at the banks' data pins, driven from the wrapper registers
at the channel mouth through x1 inverters over 90 um of wire up the
routing-only channel, where no buffer can stand.

::

   299.97  299.97 ^ ...u_bank0.wdata_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   522.08  822.05 v _106929_/Y (INVx1_ASAP7_75t_R)
    41.15  863.20 v ...u_bank0.u_macro/wd_in[3] (fakeram7_2048x39)
                   -219.20   slack (VIOLATED)

Placement now repairs setup, gives every x1 or x2 driver of a macro input
wire longer than 40 um an x8 cell (482 of them), and repairs again.

======  ========  ========  ==========  =============
Run     WNS (ps)  TNS (ps)  Hold (ps)   Area (um2)
======  ========  ========  ==========  =============
003     -219.2    -3039.7   -9.1        50,043
004     0.0       0.0       -9.1        49,983
======  ========  ========  ==========  =============

Hold is with ideal clocks before the clock tree, and no hold repair has run.
The clock tree, routing and parasitic extraction have not been run, so these
figures are estimates from placement. The macros have typical Liberty only.

The checks that hold this run were each seen to fail on a planted fault. The
floorplan check failed on a copy of the placed DEF with one channel blockage
removed. The equivalence proof of the placed, scanned netlist answered
NOT-EQUIVALENT (exit 1) after about 6 minutes on a copy with the inverter at
``m_axis_tlast`` turned into a buffer. On a copy with one AND gate deep in the
logic turned into an OR it gave no answer within 20 minutes, which counts as a
failure of the check, not a pass.
