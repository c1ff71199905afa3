.. ---------------------------------------------------------------------------
.. r07_own_checks.rst   project checks seen failing on bad inputs
.. ---------------------------------------------------------------------------

===========================================
Run 7: project checks on bad inputs
===========================================

Each of the project's own checks was run once on a bad input from
tests/cases, in a scratch checkout of commit 46271c9 (the settings and RTL
cases) or on a modified copy of run 6's routed DEF and netlist. Each failed, as
it must. The lines below are from their logs.

The clock report, after the clock tree, routing and extraction were rebuilt
with the SRAM insertion offset set 40 ps too low (exit code 2 from make)::

    MISS core_clk tunnel0 sram insertion 247.9 to 260.5 ps, outside 280 to 350
    MISS core_clk tunnel1 sram insertion 246.8 to 258.2 ps, outside 280 to 350
    MISS core_clk skew 84.7 ps, over 80

The floorplan check, with the frozen core width set to 170.000 um::

    FAIL  frozen outline           169.074 x 120.960 um against 170.000 x 120.960
    1 failed

The SLVT share, on the routed DEF with every cell renamed to SLVT (exit 1)::

    SLVT share 100.00 %, limit 35 %: MISS

The credit latency, with three more register stages on the read flag::

    ERROR credit latency of tunnel 0 is 6 core cycles, over 5
    ERROR: scripts/credit_latency.sv:312: credit latency: FAIL, 2 errors

The four-state simulation, with sw_crd_valid left out of the reset::

    ERROR sw_crd_valid unknown at 13 samples
    ERROR: scripts/four_state.sv:216: four-state: FAIL, 13 unknown samples

The scan shift, on the routed netlist with the scan enable of
u_ahb.ahb_hrdata[5] tied to 0, in both its four-state and two-state runs::

    chain 9:   86 flops, true    , 1255 bits checked, 1255 wrong
    ERROR: scripts/scan_shift.sv:160: scan shift: FAIL, 1 of 10 chains broken

The same checks pass on the unmodified design in run 6. A check that cannot
run also fails: the clock report on the placed DEF, which has no routed wires,
stopped at extraction with exit code 1.
