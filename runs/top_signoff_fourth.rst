Top: sign-off checks of the fourth pass
======================================

Excerpts of the sign-off command's runs on the top of record top_route_third
(flow of commit ef967a2 on the signed-off slice), its GDS merged by the script
of commit 331e345, and, for the last two runs, with the supply pins of commit
fb395da. Each run had a folder of its own under ``build/signoff``. The lines
below are copied from the runs' output.

``signoff run signoff/tupiza_mae.toml -j 4 --only gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,antenna,power,ir,lvs,corners,parasitics,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record --out build/signoff/tupiza_mae.rest``
(LVS on the GDS before commit 331e345; stopped in its constraint audit after
3.7 hours, so its power, IR, clocks, SDC, constrained, exceptions, levels,
goals, faults and record checks gave no verdict)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  placement    4 of 4 items passed, 630 s
    PASS  gatesim      22 of 22 items passed, 756 s
    PASS  grid         7 of 7 items passed, 1304 s
    FAIL  lvs          1 of 3 items passed, 2054 s
            fail gds/cells: 1 cells differ between the GDS and the database: mae_slice is not drawn as in its library
    FAIL  electrical   7 of 13 items passed, 3356 s
            fail slew/func/SS: 877 pins over; worst u_slice2/mc_wreq_data[127] 0.5963 ns (at most 0.32), wire323107/A 0.5963 ns (at most 0.32)
            fail slew/func/TT: 624 pins over; worst u_slice2/mc_wreq_data[127] 0.5625 ns (at most 0.32), wire323107/A 0.5625 ns (at most 0.32)
            fail slew/func/FF: 552 pins over; worst u_slice2/mc_wreq_data[127] 0.5443 ns (at most 0.32), wire323107/A 0.5443 ns (at most 0.32)
            fail slew/shift/SS: 877 pins over; worst u_slice2/mc_wreq_data[127] 0.5963 ns (at most 0.32), wire323107/A 0.5963 ns (at most 0.32)
            fail slew/shift/TT: 624 pins over; worst u_slice2/mc_wreq_data[127] 0.5625 ns (at most 0.32), wire323107/A 0.5625 ns (at most 0.32)
            fail slew/shift/FF: 552 pins over; worst u_slice2/mc_wreq_data[127] 0.5443 ns (at most 0.32), wire323107/A 0.5443 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 3360 s
    PASS  macros       7 of 7 items passed, 3362 s
    PASS  corners      11 of 11 items passed, 3362 s
    PASS  crossings    5 of 5 items passed, 13294 s

``signoff run signoff/tupiza_mae.toml -j 2 --only power,ir --out build/signoff/tupiza_mae.ir``::

    PASS  power        3 of 3 items passed, 1020 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each mae_slice counts with the 142.4 mW of its own run
    FAIL  ir           0 of 2 items passed, 2934 s
            fail drop/VDD: 3.7259 % (at most 2), 26.1 mV at input1195 (574.776, 501.39)
            fail drop/VSS: 4.527 % (at most 2), 31.7 mV at rebuffer43389 (564.246, 409.86)
            note: static, with ideal supplies: VDD at the 2160 points of power.sources; VSS at the 2052 points of power.sources
    figures: power_mw=1075.6
    SIGNOFF FAIL tupiza_mae (not signed off): 1 passed; failed: ir; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``--only lvs --out build/signoff/tupiza_mae.lvs`` (the mended GDS, before the
supply pins)::

    FAIL  lvs          4 of 7 items passed, 1337 s
            fail ports: 2 of 13113 ports lack their label on their pin: VDD, VSS
            fail shorts: 12 shorts: net11226 to net11227 to net11253 to net11254, net11848 to net11849 to net11875 to net11876, net12470 to net12471 to net12497 to net12498, net10009 to net10010 to net7295 to net9982, net10604 to net10605 to net10631 to net10632 and 7 more
            fail opens: 2 of 209527 nets open: VDD (port VDD with no placed shape does not reach FILLER_0_1000/VDD), VSS (port VSS with no placed shape does not reach FILLER_0_1000/VSS)
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: mae_slice

``--only lvs`` and ``--only grid,macros`` with the supply pins
(``build/signoff/tupiza_mae.lvs_pins`` and ``tupiza_mae.grid_pins``; the first
still lists the supply rows that commit 0160e0d removed)::

    FAIL  lvs          6 of 9 items passed, 1272 s
            fail pending/ports: nothing fails under the pending row tupiza_mae:lvs:ports: remove the row
            fail pending/opens: nothing fails under the pending row tupiza_mae:lvs:opens: remove the row
            fail shorts: 12 shorts: net11226 to net11227 to net11253 to net11254, net11848 to net11849 to net11875 to net11876, net12470 to net12471 to net12497 to net12498, net10009 to net10010 to net7295 to net9982, net10604 to net10605 to net10631 to net10632 and 7 more [open: 12 shorts, each between the top nets that a slice's constant outputs drive (mc_trreq_addr and mc_twreq_addr bits 24 and 23, cph_req_epoch): inside the slice these pins hang on one tie net, so its layout joins nets that the top keeps apart; each such output needs its own tie cell in the slice]
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: mae_slice
    PASS  grid         7 of 7 items passed, 846 s
    PASS  macros       7 of 7 items passed, 869 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
            note: fakeram7_64x256 is not placed at this level, so its views were not compared
            note: fakeram7_64x28 is not placed at this level, so its views were not compared
