Top: fourth pass on the crossings
=================================

This pass asked how far the crossbar's crossings can go in one 740 ps cycle at
SS, and tried to shorten them by where the crossbar's cells stand. Runs K to K9
started from the pin stage (``3_pins``) of the final top of record
top_route_third (flow of commit ef967a2, the signed-off slice's views), so
they differ from that top only in the placement fences and the cells barred
from the repairs. Each ran at four or eight threads in a folder of its own
(``build/topx/<run>``). None of them is the committed flow: the committed top
remains the one of record top_route_third.

The reach of a repeated wire
----------------------------

``flow/common/repeater_reach.py`` times a chain of equal repeaters on M6 from
the kit's slow Liberty tables (each cell's delay and slew at the slew handed
on, and the wire's Elmore delay), at the best spacing for each cell. Its output
on this machine:

.. list-table:: best delay per millimetre at SS on M6 (11.86 ohm/um)
   :header-rows: 1

   * - flavour
     - 0.176 fF/um (layer table)
     - 0.24 fF/um (extracted buses)
   * - SLVT (barred for repeaters at the top by the SLVT share)
     - 391 ps, INVx11, every 80 um
     - 464 ps, INVx13 or INVx11, every 60 to 70 um
   * - LVT
     - 445 ps, INVx11, every 80 um
     - 527 ps, INVx13, every 70 um
   * - RVT
     - 537 ps, INVx13, every 80 um
     - 640 ps, INVx13, every 70 um

A crossing from a register to a register has 740 ps less 22 ps of
uncertainty, about 50 ps of clock to output, 15 to 30 ps of setup and about
20 ps of landing logic, all late-derated by 5%: about 590 ps of wire and
repeaters. At 527 ps a millimetre that is 1.12 mm for a perfect chain of LVT
inverters; at the 700 ps a millimetre that the placement's repairs reach, about
850 um; at the 1,000 to 1,100 ps that the routed top of record
top_route_third shows, under 600 um. The planned longest crossing of 830 um
(specification, section Floorplan) is within reach of a chain built as this
one is, and not of the repairs' chains as routed.

Runs
----

.. list-table:: placed WNS and TNS at SS (ideal clock), and later stages where run
   :header-rows: 1
   :widths: 8 52 20 20

   * - run
     - change against the committed flow
     - placed
     - later
   * - H
     - none (record top_route_third)
     - -265.3 ps / -1,027 ns
     - tree -326.0 ps; global route -493.2 ps / -5,152 ns
   * - K
     - one band per index along the strip's south edge, 80 um tall, holding
       the port's request and response logic and the column, drawn toward
       the die's middle to 0.72 of its offset and width; each port's output
       stage in a 40 um band along the north edge over its slice
     - -219.3 ps / -165 ns
     - -
   * - K2
     - K, with BUFx2, BUFx3 and BUFx4 barred at every stage (ports buffered
       with BUFx4f) and the reset synchronizer placed by fences: its first
       stages at the reset pin, each copy halfway to its port's ready pin
     - -165.1 ps / -143 ns
     - -
   * - K3
     - K2 at 0.6
     - -84.5 ps / -48.7 ns
     - global route stopped after 30 minutes: 202,194 tracks of overflow
       (run K7, the same settings)
   * - K4
     - K2 at 0.5
     - -76.2 ps / -55.9 ns
     - -
   * - K5
     - K2, with each column in a 40 um band at the strip's south edge at
       0.85 and each port's request and response logic in a 70 um band above
       it at 0.5
     - -61.2 ps / -34.4 ns
     - tree -195.6 ps / -1,148 ns; global route -1,040.3 ps / -8,624 ns
   * - K6
     - K5 with each port's band at the north edge
     - -108.3 ps / -75.5 ns
     - the tree stage stopped: a column's tap had no register without a
       gate in the clock balance
   * - K8
     - the committed fences, with K2's barred buffers and reset fences
     - -262.9 ps / -1,029 ns
     - tree -324.5 ps / -2,774 ns; global route -449.0 ps / -4,908 ns;
       routed and filled -627.4 ps / -5,607 ns (FF -266.0 ps), hold -16.8 ps
       at SS and -10.2 ps at FF, recovery -343.0 ps, 0 router violations
   * - K9
     - K8 with each port's band drawn to 0.75 of its offset and width
     - -194.7 ps / -680 ns
     - tree -260.1 ps / -1,716 ns; global route -458.7 ps / -4,944 ns

What they show
--------------

- Drawing the crossbar together cuts the placed crossings: in K5 no crossing
  of the crossbar is among the worst ends, and what fails first are paths
  that the slice's budgets bind (below). The crowding that it makes does not
  route: K3 overflowed global routing by 202,194 tracks, and in K5 the
  columns' bands overflowed along the slices' north edge (capacity 22 to 26
  tracks against 32 to 36 a cell of the route grid), 518 clock nets lost their
  wider spacing, and the top's registers spread from 918 to 957 ps after the
  tree to 1,144 to 1,706 ps on the global routes.
- Ports drawn away from their L2 pins miss at the entries' clock gates. An
  L2 request's valid arrives 370 ps after the registers' mean clock, and the
  entry's clock gate is clocked about 240 ps before its registers, so the
  enable has about 35 ps of wire (K5: -195.6 ps after the tree).
- The committed fences with the barred buffers (K8) or with the ports drawn
  in (K9) gain 35 to 45 ps at global route over H, and K8 ends 22.5 ps better
  than H after routing (-627.4 against -649.9 ps, with hold at -16.8 and
  -10.2 ps against -21.3 and -28.4 ps), but its recovery is worse. Their global routes leave
  1,749 and 3,092 tracks over the adjusted capacity with no edge short of
  real tracks, against 1,736 for H; K5 left 14,069, with 310 edges short. In K9 the worst ends at
  global route are L2 inputs into the request entries, padded for hold at FF
  with up to eight delay cells (630 ps at SS): the inputs' minimum delay of 0
  counts from the registers' mean clock, about 1,000 ps after the clock pin,
  where the 5% derates alone part early and late by about 100 ps.
- The reset fences met recovery after placement in K3 (+52.1 ps) but not on
  the global routes (K8 -409.3 ps, K9 -457.1 ps), where the repairs strung up
  to 13 buffers and a delay cell on the reset's 300 to 400 um.
- Paths that the slice's budgets bind, on every run: the cipher inputs
  (``cph_<s>_rsp_*`` into the slice, -33 to -49 ps in K5), for which the
  slice's constraints leave the top 80 ps for a strip that is now 249.5 um
  tall (section Floorplan), where repeaters alone need about 130 ps; the
  memory write outputs (``mc_<s>_wreq_data``, -61 ps in K5), driven from
  inside the slice as record top_route_third describes; and the scan ports.
  These need the slice's budgets and output buffers changed, and so a new
  slice with a whole sign-off run of its own.
