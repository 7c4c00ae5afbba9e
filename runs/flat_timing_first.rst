Flat timing across both levels: first runs
==========================================

``make flat-timing`` (``tests/netlist.mk``, script ``tests/flat_timing/flat.tcl``)
links the top's netlist and the slice's netlist into one design in OpenSTA 3.1.0,
reads the slice's parasitics onto each of the six copies (``read_spef -path``),
reads the top's own where it is routed, and times it with the top's constraints
of one mode at one corner, clocks propagated. Every failing endpoint is sorted by
the levels where its path starts and ends, so that the slices' inside paths can be
set against the slice's own timing and the paths across the boundary stand out.
The SRAMs get the 10% derate of the slice's constraints.

Both runs read the routed slice of ``build/mae_slice`` (``6_final.v`` and
``6_final.spef``). The top was first the placed one (``4_place``), then the
routed one (``7_route``) of the top's build at the time, copied to
``build/netlist_checks/top_routed`` so that the next build could not change it
under the run. That stage wrote no parasitics, so its wires were extracted with
the flow's own extraction for timing. The extractor counted 75,950 layout faults
(mostly wires touching another net) and the router's report of that stage is not
clean, so its top-level wires are an estimate of a layout that still has to be
fixed. Each level's own figures come from ``6_final.summary``,
``6_final_shift.summary`` and ``7_route.summary`` of the same builds.

Routed top
----------

.. list-table::
   :header-rows: 1

   * - corner, mode
     - flat setup WNS / TNS
     - flat hold WNS / TNS
     - slice alone, setup / hold WNS
     - top alone, setup / hold WNS
   * - SS, func
     - -653.1 ps / -7,229.5 ns
     - -126.5 ps / -48.1 ns
     - -164.2 / 33.8 ps
     - -592.5 / -7.5 ps
   * - SS, shift
     - 5,156.8 ps / 0
     - -121.8 ps / -29.6 ns
     - 5,047.8 / 33.8 ps
     - not reported
   * - FF, func
     - -201.1 ps / -245.9 ns
     - -81.3 ps / -91.4 ns
     - 6.3 / 8.9 ps
     - -240.4 / -15.1 ps
   * - FF, shift
     - not finished
     - not finished
     - 5,243.0 / 8.9 ps
     - not reported

The failing endpoints of SS, func, by where their worst path starts and ends:

.. list-table::
   :header-rows: 1

   * - path
     - setup endpoints
     - setup WNS / TNS
     - hold endpoints
     - hold WNS / TNS
   * - inside a slice (six copies)
     - 24,874
     - -164.0 ps / -1,772.7 ns
     - 0
     - met
   * - inside the top
     - 7,825
     - -653.1 ps / -1,959.9 ns
     - 1
     - -22.4 ps / 0.0 ns
   * - slice to top
     - 4,891
     - -602.0 ps / -1,335.1 ns
     - 0
     - met
   * - top to slice
     - 222
     - -388.2 ps / -28.1 ns
     - 26
     - -32.3 ps / -0.2 ns
   * - port to top
     - 7,995
     - -504.8 ps / -1,618.1 ns
     - 0
     - met
   * - port to slice
     - 5,264
     - -358.2 ps / -513.9 ns
     - 1,446
     - -126.5 ps / -47.8 ns
   * - slice or top to port
     - 34
     - -190.4 ps / -1.6 ns
     - 0
     - met

Inside the slices the flat run agrees with the slice alone. The worst setup path
is the same counter-cache SRAM write data at -164.0 ps against -164.2, and no
path inside a slice misses hold. The slices' TNS is a little smaller flat (about
-295 ns a copy against -343.5), since the slice alone counts its port paths
against its own budgets and the flat run counts them as paths through the top.

The top's own worst paths are the crossbar's one-cycle crossings, as in its own
report: port 2's request payload into column 5 misses by 653 ps flat against 593
alone. Paths from the slices' response registers into the ports' response
buffers add 4,891 setup failures at up to -602 ps, which the top alone sees only
through the slices' timing views.

Across the boundary, paths from the top's landing buffers into a slice's request
skid registers miss hold: 26 endpoints by up to 32.3 ps at SS, and 1,704 by up to
58.4 ps at FF, where the slice alone keeps 8.9 ps and the top alone misses by 15.1
ps inside itself. This is the case that the slice's hold margin was meant to
cover, and it is not covered yet. At FF nothing inside a slice misses setup or
hold, as alone (6.3 and 8.9 ps), and the top's setup misses are again the
crossings and the slices' responses into the ports (-201.1 ps).

The port-to-slice hold misses (memory read data into the slices, -126.5 ps at SS)
come from the port budgets: flat, the mean clock arrival that the constraints
count from is taken over the slices' registers too, so it lies about 260 ps before
the top's own mean of 1,015 ps, and the inputs that go straight into a slice look
early. These paths are judged by each level's own constraints, and the flat figure
for them is not a finding.

In shift mode OpenSTA passes no clock edge through a clock gate whose test enable
is held at 1, so the registers behind gates are not timed in either level's shift
run, flat or alone. Shift setup has about 5 ns to spare everywhere.

Placed top
----------

The first runs used the placed top, which has no clock tree and no parasitics of
its own. Its ports were timed without driving cells, since one cell driving every
clock pin of the top put 700 ps on each arrival. The figures show only that the
script runs: each clock gate of the top drives its registers directly (up to 1 ns
of latency), and the top's registers are clocked 300 to 400 ps before the slices'.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS
     - hold WNS / TNS
   * - SS, func
     - -1,119.5 ps / -9,728.1 ns
     - -1,260.5 ps / -34,222.0 ns
   * - SS, shift
     - 5,116.8 ps / 0
     - -412.6 ps / -2,195.7 ns
   * - FF, func
     - -282.0 ps / -236.5 ns
     - -527.2 ps / -14,497.6 ns

Inside the slices, the placed runs gave the same -164.0 ps and no hold miss. The
FF shift run of the placed top was ended by the machine running out of memory and
was not repeated.

Run time and memory
-------------------

Each mode runs in a session of its own, pinned to three cores that other jobs
shared. Reading six copies of the slice's 287 MB SPEF took about three minutes
(seven to twelve with the routed top's constraints, whose port budgets time the
design once more to find the mean clock arrival). A session took 7 to 10 minutes
and 9 to 10 GB with the placed top, and 12 to 19 minutes and 12 to 17 GB with the
routed one. Six sessions were ended by the kernel when the machine ran out of
memory, and two more by a stop signal after about eight minutes; each session now
waits for 16 GB to be free, and the kernel ends it first when memory runs out. The
FF shift run of the routed top was tried three times and never finished, so shift
hold at FF is unchecked flat.

Next
----

The top's landing buffers need about 60 ps more hold into the slices at FF, or the
slice more margin at its request inputs. The crossings and the slices' response
paths into the ports set the top's setup. The top's router faults must be cleared
before these figures stand for sign-off, and the flat run is repeated on the final
top at both corners.
