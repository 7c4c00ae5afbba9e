Top: first pass through routing
===============================

This is the top's first pass past placement. The top now reads the routed
slice's timing views at every stage (slow and fast corners), builds its own
clock structure, and runs global and detailed routing, fill, extraction and a
GDS merged with the slice's. The slice is the routed one of slice_route_first
(154.2 x 328.3 um). All runs used ``CPUS=4-7 THREADS=4`` in
``build/tupiza_mae``. Detailed routing did not converge in any of the four
runs below, so this pass gives no routed result.

Placement
---------

With the slices timed by their views, the paths into and out of them count for
the first time. The slice drives its crossbar ports with cells sized for a
short wire (its views give 450 ps of slew into their own 41 fF), so every
slice output that leaves for the strip now gets a strong buffer at its pin.
Repairs may also spend more area on the crossings.

.. list-table::
   :header-rows: 1

   * - placement
     - SS WNS (ps)
     - SS TNS (ns)
   * - slices as black boxes (clean_build_ef486f9)
     - -33
     - -7.0
   * - slice views, area weight 20
     - -277
     - -283
   * - slice views, area weight 60, all buffers offered
     - -188
     - -225

The misses are the crossbar's crossings of up to 820 um, into the landing
buffers (``gen_column[].u_column.gen_entry[]``, 1,902 ends, -139 ps) and into
the ports' response buffers (``u_port0.u_response.gen_entry[]``, 739 ends,
-188 ps), and the slice's own memory links (``mc_<s>_rreq_addr`` -177 ps,
``mc_<s>_wreq_addr`` -110 ps), whose paths lie inside the slice but for a port
buffer. Under an ideal clock the timer treats the slice's registers as ideally
clocked too, so no latency is set on the slice pins at placement.

Clock tree
----------

The clock enters at the middle of the north edge. A root buffer feeds two
trunks. The slice trunk runs down the middle and out to each slice's clock pin
just above the slices, every branch with the same number of repeaters, with a
driver beside each pin. The register trunk starts with a chain of buffers that
all the top's registers share, then branches to two taps over each slice, one
for the clock gates and one for the 87 to 92 registers without a gate. The
tree builder makes the leaves below the taps and behind each of the 90 gates.
Each gate moves to the middle of its registers and takes the next drive
strength, after a gate left far from them gave 100 ps of slew into its tree.

``clock_balance.tcl`` then balances by hand, with buffers ahead of pins and
taps: the slice pins alike, the columns alike, each column's free registers
with those behind its gates, and the registers' mean 1.05 times the slice's
insertion after the slice pins (the late arrivals carry the 5% derate). The
insertion comes from the slow view, 410 and 502 ps for the earliest and latest
register at 20 ps of slew, so the aim is 479 ps. The balance runs again on the
global routes, whose clock wires came out 20 to 25% slower than the estimates.

.. list-table:: Clock of run D at SS (late arrivals)
   :header-rows: 1

   * - stage
     - slice pins (ps)
     - top's registers (ps)
     - registers after slice pins
     - worst clock slew (ps)
   * - clock tree
     - 459 to 468
     - 803 to 1,004, mean 963, 98% within 90
     - 494
     - 93
   * - global route
     - 550 to 573
     - 907 to 1,193, mean 1,085, 98% within 136
     - about 520
     - 159
   * - detailed route
     - 553 to 578
     - 876 to 1,123, mean 1,055, 98% within 111
     - about 480
     - 91

The balance holds at the mean, but the insertion of over a nanosecond costs
the crossings about 100 ps in derates, and the registers behind each gate
spread by 100 to 150 ps. The slew limit (60 ps at the typical corner) is not
met at SS.

Stages
------

Run A kept the 162 um strip (commits 239f948 and dc0518c). Run B gave the
crossbar half of the strip's tracks, a 250 um strip on a 987.6 x 583.2 um die,
with port and column bands of 90 and 80 um and global routing on 75% of each
layer (commit 7a04faf). Run C kept that strip with bands of 45 and 35 um
again, so that the crossings have a middle band of 170 um (commit 32c36d4).
The floorplan check then found 43.3% of the top's cells SLVT, against the
limit of 28%, nearly all of them repeaters, so run D keeps the layout's
buffers, inverters and hold cells off SLVT (commit 3744c16, 11.7% placed).
Figures of runs A to C are kept in ``build/tupiza_mae/dev``, those of run D
in ``build/tupiza_mae/4_place.log`` to ``8_final.log`` and the stages'
``.summary`` files.

.. list-table::
   :header-rows: 1

   * - run, stage
     - SS WNS / TNS
     - FF hold WNS
     - overflow or router violations
   * - A, placement
     - -188 ps / -225 ns
     - -
     - -
   * - A, clock tree
     - -223 ps / -982 ns
     - -27.6 ps
     - -
   * - A, global route
     - -512 ps / -4,916 ns
     - 0.7 ps
     - 0 tracks
   * - A, detailed route
     - -593 ps / -5,823 ns
     - -15.1 ps
     - 1,428,062
   * - B, placement
     - -198 ps / -275 ns
     - -
     - -
   * - B, clock tree
     - -280 ps / -1,759 ns
     - -7.6 ps
     - -
   * - B, global route
     - -498 ps / -4,953 ns
     - -65.1 ps
     - 3,262 tracks on 75% of each layer
   * - B, detailed route
     - -637 ps / -5,427 ns
     - -53.3 ps
     - 1,285,847
   * - C, placement
     - -233 ps / -635 ns
     - -
     - -
   * - C, clock tree
     - -308 ps / -2,188 ns
     - -6.9 ps
     - -
   * - C, global route
     - -598 ps / -6,610 ns
     - -10.0 ps
     - 5,055 tracks on 75% of each layer
   * - C, detailed route
     - -674 ps / -7,004 ns
     - -25.4 ps
     - 1,281,890
   * - D, placement
     - -274 ps / -1,102 ns
     - -
     - -
   * - D, clock tree
     - -366 ps / -2,211 ns
     - 0.7 ps
     - -
   * - D, global route
     - -684 ps / -7,175 ns
     - -8.5 ps
     - 7,108 tracks on 75% of each layer
   * - D, detailed route
     - -756 ps / -6,952 ns
     - -25.1 ps
     - 1,299,214

Placement takes about 4 minutes, the clock tree 7 to 9, global routing 5 to 7,
detailed routing 7 to 14, and the final stage and the GDS 2 each. The detailed
router stopped after its first round every time, having found that the layout
does not close::

    Number of violations = 1281895.
    1281895 violations are left after 0 rounds; this layout does not close.
    Why: 205810 nets met in far more places than rounds can part.

Most are shorts (660,000), end-of-line keep-outs (260,000) and cut spacing
(182,000), on M4 to M6. They follow the port and column bands: in runs A and C
they lie inside the bands (y 340 to 380 um and 500 to 580 um in run C, with
fewer than 400 in every 20 um of the middle band), in run B along the bands'
inner edges. Global routing meanwhile reported 25% of the resources used and
under half a percent of the die over what detailed routing can fill, so the
global routes do not foretell the detailed router in the bands. A taller
strip, lower density and wider bands did not change the count. Extraction
refused the shorts (75,568 faults in run C), so there is no SPEF; the final
DEF and the merged GDS of run C (1.2 GB, 987.6 x 583.2 um) exist only to try
those stages, and ``runs/tupiza_mae_routed.png`` shows that layout. Run D was
routed but not taken through the final stage.

What is open
------------

Detailed routing of the top is the first item. Each column's landing buffers
take the six ports' buses (about 2,000 wires) into a band of 35 um, and each
port sends its own to all six columns, so the bands carry the pins and vias of
the whole crossbar. The next run routes one column band alone to see which
rule and which nets the detailed router cannot serve, tries the bands without
the M7 straps and the M5 straps' via landings over them, and checks that each
bus stays one wire to all six columns rather than the repeater trees that
repair builds per column.

Timing stays far from met. The worst paths of run C are the crossings, such as
``u_port2.u_request.send_payload_n[97]`` into column 5's landing buffer
(-674 ps at SS) and slice 4's response into port 0 (-599 ps), which take about
1 ns on the routes against 740 ps. The clock's insertion of a nanosecond adds
about 100 ps of derate to them. Hold misses at a few inputs that reach
registers later than the registers' mean (``l2_1_rsp_ready`` -25.4 ps at FF),
the reset input misses recovery into the synchronizer by 290 ps at SS, and the
slice's own misses show at its memory ports. The clock slew at SS is 111 ps
at the top, and 66.8 ps in the slice, both over the limit of 60 ps. The other
place-and-route tool was not tried on the detailed route.
