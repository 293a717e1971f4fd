Second sign-off pass of the lane
================================

The lane of ``arf_lane_eco_4`` went through a full ``signoff run`` with
``--record`` (``arf_lane_signoff_5``, 29 minutes on four jobs)::

    SIGNOFF OPEN arf_lane (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only slack is open, and both of its items stand in signoff/pending::

    fail setup/func/SS: -0.011603 ns (at least 0), rx_tdata[232] to u_window.first_beat[232]$_DFF_P_/D; 3 of 7644 endpoints miss, by 0.01804 ns in all
    fail hold/func/FF: -0.005809 ns (at least 0), map_active[452] to u_verdict.map_hit[0][0]$_DFF_P_/D; 2 of 7644 endpoints miss, by 0.007972 ns in all

==============================  ======================  ======================
check                           ``arf_lane_signoff_2``  ``arf_lane_signoff_5``
==============================  ======================  ======================
verdict                         FAIL, 22 passed         OPEN, 27 passed
routing                         123 markers             pass
drc                             35 markers              pass
lvs                             15 shorts               pass
clocks                          port skew 43.2 ps,      pass (19.2 ps, 38.4 ps)
                                TT slew 78.7 ps
setup, func SS                  -51.7 ps, 57 endpoints  -11.6 ps, 3 endpoints
hold, func FF                   -0.26 ps, 1 endpoint    -5.8 ps, 2 endpoints
shift hold, SS and FF           pass                    pass
IR drop                         0.91%                   0.97%
power                           43.5 mW                 42.2 mW
cell area                       4288.9 um2              4071.8 um2
mutants, coverage, gatesim      pass                    pass
==============================  ======================  ======================

The project's own routed-lane check on the same database (``make
check-lane-routed``) met every target::

    PASS  insertion                       291.8 ps at u_signature.sig_class[3]$_DFF_P_/CLK, lane budget 300
    PASS  skew                            61.5 ps, from 230.3 at u_source_table/g_bank[0].u_sram/u_macro/clk to 291.8 at u_signature.sig_class[3]$_DFF_P_/CLK, lane budget 65
    PASS  skew                            47.6 ps, from 142.4 at u_source_table/g_bank[0].u_sram/u_macro/clk to 190.1 at u_verdict.tag[1][12]$_DFF_P_/CLK, lane budget 65
    PASS  hold buffers                    5.50% of cell area (2196 cells, 224.1 of 4071.8 um2), target under 10%
    PASS  slvt cells                      0.56% of cells (177 of 31541), target at most 28%

``make scan-lane`` flushed all four chains of this lane (892, 891, 892 and 891
flops, each with as many inversions). Not run on this lane: ``make signoff``
from a clean checkout (the lane was built stage by stage, and its ECO ran
three times on the same routed database) and flat timing with the new lane.
