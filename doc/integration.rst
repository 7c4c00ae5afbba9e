Tupiza-MAE integration notes
============================

``tupiza_mae`` is a hard block of the GPU. The chip places it sixteen times,
one instance for each six of its 96 HBM3 channels, with the instance's six L2
ports on its north edge and its six memory-controller links on its south edge.
Inside, six hardened channel slices (``mae_slice``)
stand in a row along the south edge and the crossbar in a strip above them.
This note gives what chip integration needs to place, power, clock, time and
test an instance. The ports and their behaviour are specified in the interface
document, and the design in the specification.

Hand-off views
--------------

``make signoff`` builds the views from a clean checkout. Each can also be
built alone from the routed top; ``make top-handoff`` builds the whole set
and lists each file with its size in ``build/tupiza_mae/views/handoff.txt``,
and it fails where a file is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - view
     - file
     - target
     - written from
   * - GDS
     - ``build/tupiza_mae/8_final.gds``
     - ``make top-gds``
     - the final DEF, with the slice's GDS in place of its abstract
   * - LEF
     - ``build/tupiza_mae/views/tupiza_mae.lef``
     - ``make top-views``
     - the final database, in the session of the SS model
   * - Liberty
     - ``build/tupiza_mae/views/tupiza_mae_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make top-views``
     - the final database and its parasitics, one corner a session
   * - netlist
     - ``build/tupiza_mae/8_final.v``, with the slice's
       ``build/mae_slice/6_final.v``
     - ``make top-final``
     - the final database
   * - SPEF
     - ``build/tupiza_mae/8_final.spef``, with the slice's
       ``build/mae_slice/6_final.spef``
     - ``make top-final``
     - extraction of the final database
   * - SDC
     - ``constraints/tupiza_mae.func.sdc``, ``constraints/tupiza_mae.shift.sdc``
     - committed
     - the specification's clocks and budgets

Each Liberty model is written in a session that loads only its own corner,
the cells' and the slices' views of that corner. With several corners loaded
every model would take the slow corner's clock-to-output, and the fast model
would hide hold misses at the chip. The session reads the constraints without
the ports' driving cell, which the model would otherwise add to every arc. The
models are written in functional mode, with ``scan_en`` held at 0, so they
hold no scan path. The slices' SRAMs have a typical view only, so every arc
through an SRAM is an estimate.

The views of record were written from run V (record top_ninth), the top of
record, laid out on the slice of record (build r, record
slice_read_hold_ninth), about a minute a model. The abstract is 2.2 MB and the
SS, TT and FF models 34.6, 33.9 and 34.5 MB. Neither level meets its timing yet (README, Open items), so the
models give the block as it stands.

The netlist and SPEF of the top hold the slices as instances. A flat timing
run reads the slice's netlist and SPEF for each of the six instances
(``read_spef -path u_slice<s>``), as ``make flat-timing`` does.

Outline and pins
----------------

The die is 987.552 x 611.280 um. The abstract covers every metal that the
block uses, M1 to M9, over the whole outline, so nothing of the chip may be
routed across it, and only the pins are open.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins
   * - north
     - ``l2_<p>_*`` and ``cph_<s>_*`` above slice ``s`` (port ``p`` is above
       slice ``p``), with ``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]``.
       ``clk``, ``rst_n``, ``scan_en`` and the top's own chains (bits 48
       to 55) within 20 um of the middle of the edge, between slices 2 and 3.
   * - south
     - ``mc_<s>_*`` directly below slice ``s``, in channel order from west to
       east.

Signal pins are on M5, and on M3 where M5 is full. A link that runs straight to
a slice pin sits right above or below that pin. The keep-out of 30 x 30 um for
the process monitor and thermal sensor lies inside the block, over slice 3
(x 561.072 to 591.072 um, y 471.340 to 501.340 um): the block leaves it free
of cells and of everything below M6, and the chip puts its monitor there.

Supplies and bumps
------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. The models are
written at the kit's corners: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
FF at 0.77 V and 0 C. The supplies' pins are the M9 straps of the block's
mesh, on which the chip's bumps land. Each rail's bumps stand in columns under
groups of six straps, 16.96 um across, for a 16 um pad, 50 um apart up the
column, with the two rails' columns 25 um apart and their bumps offset by
35 um. ``flow/tupiza_mae/bump_sources.toml`` lists the points at which each
pad feeds the mesh (240 VDD and 228 VSS bumps, three points on each strap under
a pad). The block's static drop was computed with the supply entering at these
points only, so the chip must place its bumps there. The file is written from
the power grid by ``make top-bumps``, and ``make check-bumps`` (run by
``make signoff``) fails when the committed points differ from the present
grid.

The static drop budget of 3% is shared out as 1% to the slices and 2% to the
top. At the sustained workload run R (record top_grid_fifth), the top before
the top of record on the same grid, draws 1,078.3 mW and drops 2.29% on
``VDD`` and 2.52% on ``VSS``, over the top's share (README, Open items); the
drop of runs T and U was not computed.

Clock and reset
---------------

``clk`` is the block's only clock, at 740 ps in functional mode and 10 ns in
scan shift. It drives a tree inside the block that reaches the slices' clock
pins and the top's registers. In the top of record (run V) the top's
registers are clocked 1,029.4 to 1,099.3 ps after ``clk`` at SS by the flow.
The Liberty models hold
that insertion in their arcs, so the chip's tree drives the ``clk`` pin and
balances nothing inside the block.

``rst_n`` is active low. It is asserted asynchronously and released through a
two-register synchronizer inside the block, so it may rise in any cycle. It
must stay low for at least 16 rising edges of ``clk``, with the clock running.
The memory controllers and the cipher blocks of the six channels must be reset
by the same ``rst_n``, since their responses carry no identifier (interface
document, section Reset). The L2 request readies rise at the 73rd rising edge
after ``rst_n`` rises in the present RTL; an L2 port waits for ready and
assumes no count.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - mode
     - period
     - constraints
     - held
   * - func
     - 740 ps
     - ``tupiza_mae.func.sdc``
     - ``scan_en`` = 0
   * - shift
     - 10 ns
     - ``tupiza_mae.shift.sdc``
     - ``scan_en`` = 1: every scan flop takes its scan input and every clock
       gate is open

Both modes use 22 ps of setup and 8 ps of hold uncertainty and a 5% derate on
cells and nets, early and late, and the block is timed at SS, TT and FF. The
files are in ps and fF. They take their port delays from the mean clock
arrival at the block's registers through the sign-off command's helper
(``/opt/signoff/sdc.tcl``), which a chip flow without it must replace with the
same figure (section Port budgets).

Port budgets
------------

The block was built against these delays outside it, counted from the mean
clock arrival at its registers, for every port of the group, input and output
alike. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is
loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - func, max (ps)
     - func, min (ps)
     - shift, max (ps)
   * - ``l2_<p>_*``
     - 370
     - 0
     - 4,000
   * - ``cph_<s>_*``
     - 300
     - 0
     - 4,000
   * - ``mc_<s>_*``
     - 330
     - 0
     - 4,000
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 370
     - 0
     - 4,000

So an L2 input must be at the block's pin within 370 ps of that clock
arrival, and an L2 output is at its pin within 740 - 370 - 22 = 348 ps of
it. The chip's wiring between the block and the L2, the cipher blocks and the
memory controllers must fit the rest of the cycle. The Liberty models give the
arcs as built, which is what chip timing should read.

The following outputs are constant in this revision, each from a tie cell of
its own at its pin:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - output
     - value
     - reason
   * - ``cph_<s>_req_epoch``
     - 0
     - the epoch of the re-key revision, which drives it on the same pin
   * - ``mc_<s>_trreq_addr[25:23]``, ``mc_<s>_twreq_addr[25:23]``
     - 100 (binary)
     - the tag region's base 0x2000000 (specification, section Protected
       region and counter tree)

The chip must still wire ``cph_<s>_req_epoch`` to the cipher block, since the
re-key revision keeps the outline and pins and drives the epoch.

Scan
----

The block has 56 scan chains, all shifting on ``clk`` with ``scan_en`` high:
``scan_in[8s+7:8s]`` to ``scan_out[8s+7:8s]`` through slice ``s``, and
``scan_in[55:48]`` to ``scan_out[55:48]`` through the top's own registers.
Every functional register is in a chain except the reset synchronizer's. A
chain links each flop's inverted output to the next flop's scan input, so
every other flop holds its bit inverted, and the test patterns must allow for
that. ``scan_en`` is also the test enable of every clock gate. ``make
check-scan`` flushes a pattern through every chain of each level.

Open items
----------

The block is not signed off. The README's section Open items lists every
miss with its figure and run; those that bear on integration are:

- Setup. The top of record (run V, record top_ninth) misses functional
  setup by 694.3 ps at SS at sign-off, on the crossbar's crossings, so the
  block does not yet run at 740 ps; the sign-off command's slack check of the
  slice of record passes at SS, but the slice's SS view gives its clock pin a
  minimum period of 741.9 ps, 1.9 ps over the cycle. The Liberty models give
  the routed top as it stands and will change when these close.
- Hold, recovery and outputs. On the same top, hold misses at FF on the
  memory inputs into the slices (-21.1 ps) and at SS and TT on the L2 request
  inputs (-19.4 ps), recovery on the reset into the synchronizer's copies for
  the L2 ready gates (-239.2 ps at SS), and outputs miss their budget
  (-165.8 ps at SS, worst a scan output).
- Slew. The scan-enable net breaks the 320 ps slew limit at SS at 191 pins
  (424.6 ps), in both modes.
- Static drop. 2.29% on ``VDD`` and 2.52% on ``VSS`` on run R, against the
  top's 2%, at the bumps of ``bump_sources.toml``; not computed on runs T, U and V.
- Views. There is no Liberty model of scan shift, and arcs through the
  slices' SRAMs are estimates.
