Slice: build r, the read hold behind a write of the read's own sector
=====================================================================

Build r is the slice's flow (``make slice-gds slice-views``, eight threads on
cores 0 to 7, ``build/slice_r``, which ``build/mae_slice`` links to) on the
RTL of commit 0ad6d27 and the flow of commit 3bc8aa7. The RTL holds a read
at the read path's queue only behind a write of its own sector in the
``mc_wreq`` stage, and the counter cache carries each lookup's sector with
its result, so that the dispatch selects no hazard entry's address.

The first form of the mend compared the dispatch's selected sector with the
stage's registered copies at the push. Its placement read -68.2 ps at SS,
-51.9 ps of it into the queue's held flags, from the counter cache's
``out_tag`` through the 32-way selection of the sector and the compares:

.. code-block:: text

   0.0619    0.0619 v u_counter_cache.out_tag[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...       0.4850 v rebuffer17103/Y (INVx2_ASAP7_75t_SL)     the selected sector
   ...       0.7277 ^ _212511_/Y (AOI21x1_ASAP7_75t_SL)
   0.0000    0.7278 ^ u_read_path.g_held[0].held_q$_DFF_P_/D
                     -0.0519   slack (VIOLATED)

That run was stopped at the clock tree. With the carried sector those paths
leave the placement's worst paths.

.. list-table:: build r by the flow, against build q (RTL of commit 4847d41)
   :header-rows: 1

   * - stage
     - build q, setup / hold at SS
     - build r, setup / hold at SS
     - build r, setup / hold at FF
   * - synthesis
     - 126,603 cells, 28,991.3 um2
     - 125,078 cells, 28,926.9 um2
     - 
   * - placement
     - -5.0 ps
     - +1.9 ps (-2.2 ps at the end of repair)
     - 
   * - clock tree
     - -26.4 / 27.4 ps
     - -0.2 / 20.8 ps
     - 100.1 / 14.0 ps
   * - global route
     - -43.0 / 33.0 ps
     - -36.6 / 27.8 ps
     - 97.7 / 14.0 ps
   * - routing
     - -36.6 / 31.5 ps
     - -36.6 / 18.8 ps
     - 70.9 / 14.1 ps
   * - pin stage (``6_3_pins``)
     - -5.1 / 49.0 ps (then the final stage)
     - -15.9 / 32.6 ps
     - 85.0 / 20.7 ps
   * - closing stage (``6_final``)
     - 
     - -1.9 / 32.5 ps, 162,864 cells, 27,804 um2, 16.1% SLVT
     - 86.1 / 19.2 ps

On the pin stage's database (then the final one) the sign-off command's
slack check (``signoff run signoff/mae_slice.toml -j 4 --only
slack,electrical``, folder ``build/signoff/mae_slice.R.slack``) read -12.1 ps
at SS on five ends, hold 17.5 ps at FF. All five were on the counter cache's
SRAMs: a tag SRAM's read data, 240 ps after its clock, through the hit
compare into a data SRAM's enable (-12.1 and -1.8 ps) and into the other tag
SRAMs (-4.8 and -0.9 ps), and into ``u_walker.state[2]`` (-0.7 ps). The tag
SRAM at the head of the worst path was clocked 57 ps after the data SRAM at
its end:

.. code-block:: text

   0.3528 ^ u_counter_cache.way[0].u_tag.u_macro/clk (fakeram7_64x28)
   0.5926 ^ u_counter_cache.way[0].u_tag.u_macro/rd_out[20]
   0.9983 ^ u_counter_cache.quarter[3].u_data.u_macro/ce_in (fakeram_256x128)
   1.0363 ^ u_counter_cache.quarter[3].u_data.u_macro/clk   (0.7400 + 0.2963)
            -0.0121   slack (VIOLATED)

By the flow's timer the data SRAMs' read data had 81 to 95 ps to spare and
their inputs -14.7 to +4.9 ps; the tag SRAMs' read data -14.7 to +5.7 ps and
their inputs -10.0 to +8.0 ps, so the tag SRAMs' paths among themselves miss
by a few picoseconds whichever way their clocks move, and need the logic
between them to get faster.

The closing stage (``flow/mae_slice/close.tcl``) does both. Each SRAM's clock
buffer tries the three threshold flavours of its size and keeps the one that
gains most in setup with every SRAM input keeping 16 ps of hold at FF: the
four data SRAMs took regular-threshold buffers (about 19 ps later at SS,
their inputs keeping 18.3 ps of hold at FF), two tag SRAMs and the merge
buffer's data SRAM low-threshold ones, and the worst setup went from -14.7
to -11.2 ps, now on input-port paths that the flow's timer reads up to 9 ps
apart from sign-off. Then three rounds of repair on extracted wires, each
routed again, aim for 5 ps at SS and keep hold at 18.3 ps: the stage ends at
-1.9 ps at SS and 19.2 ps of hold at FF, with 0 router violations and
0 wiring faults, and took 6 minutes 41 seconds with the GDS and views. A
first form of the stage, the routed repair without the clocks, had ended at
-18.2 ps, the worst path made longer by its new wires.

The SS timing view of build r, written in a session of its own from the
final database, gives the clock pin a minimum period of 741.9 ps: the cycle
less the worst setup slack by the flow's own extraction at the end of the
closing stage. The top therefore misses that item by 1.9 ps at SS (record
top_ninth), although the sign-off command's slack check of the slice passes.

A second build of the same commit from an empty folder (``make slice-gds
SLICE_BUILD=build/slice_repro``, eight threads on cores 7 to 14, 29 minutes 27
seconds to GDS) wrote the same synthesized netlist and the same DEF at
placement, routing, the ECO, pin and closing stages, byte for byte.

The whole sign-off run of build r is record slice_signoff_ninth.
