Top: first pass through routing
===============================

This is the top's first pass past placement. The top now reads the routed
slice's timing views at every stage (slow and fast corners), builds its own
clock structure, and runs global and detailed routing, fill, extraction and a
GDS merged with the slice's. The slice is the routed one of slice_route_first
(154.2 x 328.3 um). All runs used ``CPUS=4-7 THREADS=4`` in
``build/tupiza_mae``. Detailed routing did not converge in either of the two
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

.. list-table:: Clock of run B at SS (late arrivals)
   :header-rows: 1

   * - stage
     - slice pins (ps)
     - top's registers (ps)
     - registers after slice pins
     - worst clock slew (ps)
   * - clock tree
     - 515 to 526
     - 855 to 1,103, mean 1,020, 98% within 128
     - 490
     - 95
   * - global route
     - 611 to 622
     - 922 to 1,233, mean 1,109, 98% within 147
     - 478
     - 154
   * - detailed route
     - 601 to 620
     - 912 to 1,135, mean 1,068, 98% within 105
     - about 460
     - 99

The balance holds at the mean, but the insertion of over a nanosecond costs
the crossings about 100 ps in derates, and the registers behind each gate
spread by 100 to 150 ps. The slew limit (60 ps at the typical corner) is not
met at SS.

Stages
------

Run A kept the 162 um strip (commits 239f948 and dc0518c, figures in
``build/tupiza_mae/dev/*.try*``). Run B gave the crossbar half of the strip's
tracks, a 250 um strip on a 987.6 x 583.2 um die, with wider port and column
bands and global routing on 75% of each layer (commit 7a04faf, logs
``build/tupiza_mae/4_place.log`` to ``8_final.log``).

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

Each stage took 3 to 9 minutes. The detailed router stopped after its first
round both times, having found that the layout does not close::

    Number of violations = 1285847.
    1285847 violations are left after 0 rounds; this layout does not close.
    Why: 212640 nets met in far more places than rounds can part.

Most are shorts (676,000), end-of-line keep-outs (254,000) and cut spacing
(180,000), on M4 to M6. In run A they sat in the port and column bands; in run
B they moved to the edges of the middle band (y 380 to 440 um and 480 to
520 um), while global routing reported 25% of the resources used and 0.3% of
the die over what detailed routing can fill. The picture of run B shows why.
The east-west wires of the crossings fill the middle band from end to end and
leave the bands above and below nearly empty, and the crossings' repeaters
stand in that same band, so every repeater's pins need vias down through the
buses. A taller strip and lower density did not change that. Extraction of run B
refused the shorts (75,194 faults), so there is no SPEF; the final DEF and the
merged GDS of run B exist only to try the stages and the picture
(``runs/tupiza_mae_routed.png``).

What is open
------------

Detailed routing of the top is the first item. The next run spreads the
crossings over the whole strip height (their nets assigned to the fence bands'
layers too, or the middle band's repeaters in soft fences beside the buses
rather than under them), routes one column alone first to see what the
detailed router cannot place, and checks that the crossbar's buses stay single
wires to all six columns rather than the repeater trees that repair builds per
column. Timing stays far from met. The crossings
need about 1 ns on the global routes against 740 ps, the clock's insertion of
a nanosecond adds about 100 ps of derate, hold into port 3's request buffers
misses by the in-top skew, and the slice's own misses show at its ports. The
slice flow's clock slew at SS (66.8 ps) and the top's (99 ps) are both over
the limit. The other place-and-route tool was not tried on the detailed route.
