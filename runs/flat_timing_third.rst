Flat timing across both levels: the routed top of the third pass
=================================================================

``make flat-timing`` (record flat_timing_first gives the method) on the final
builds of this pass: the slice of build g (``build/mae_slice``, record
slice_closure_third) on each of the six copies, and the top of commit ef967a2
(``build/tupiza_mae``, record top_route_third) with its own extracted
parasitics from the final stage. The top's router and wiring reports are clean,
so this is the first flat run on a routed top without layout faults. Each
level's own figures come from ``6_final.summary``, ``6_final_shift.summary``
and ``8_final.summary`` of the same builds (the flow's timer, both corners at
once).

.. list-table::
   :header-rows: 1

   * - corner, mode
     - flat setup WNS / TNS
     - flat hold WNS / TNS
     - slice alone, setup / hold WNS
     - top alone, setup / hold WNS
   * - SS, func
     - -629.5 ps / -5,230.9 ns
     - -72.5 ps / -4.1 ns
     - +3.8 / +47.0 ps
     - -649.9 / -21.3 ps
   * - SS, shift
     - +5,249.5 ps / 0
     - -62.1 ps / -0.9 ns
     - +5,109.1 / +45.4 ps
     - -
   * - FF, func
     - -255.7 ps / -513.1 ns
     - -57.8 ps / -19.2 ns
     - +93.3 / +14.1 ps
     - -255.8 / -28.4 ps
   * - FF, shift
     - +5,532.8 ps / 0
     - -56.5 ps / -7.0 ns
     - +5,304.2 / +16.0 ps
     - -

No failing endpoint of the flat runs lies inside a slice: every setup and
hold miss starts or ends at the top's registers or ports. At SS in the
functional mode the setup misses sort as follows:

.. list-table::
   :header-rows: 1

   * - start to end
     - failing ends
     - WNS
     - worst end
   * - inside the top
     - 8,114
     - -629.5 ps
     - ``gen_column[5].u_column.gen_entry[0].word_n[121]``
   * - slice to top
     - 5,041
     - -524.9 ps
     - ``u_port5.u_response.gen_entry[1].word[155]``
   * - top to slice
     - 1,522
     - -400.7 ps
     - ``u_slice4/u_response.request_pointer[3]``
   * - port to top
     - 7,703
     - -383.8 ps
     - ``u_port1.u_request.gen_entry[0].u_gate.u_gate/ENA``
   * - port to slice
     - 5,250
     - -234.4 ps
     - ``u_slice5/u_cipher_if.response_inverted[85]``
   * - top to port
     - 17
     - -179.7 ps
     - ``l2_0_req_ready``
   * - slice to port
     - 12
     - -72.1 ps
     - ``scan_out[18]``

The hold misses at SS are ports into the slices (188 ends, -72.5 ps, worst
``u_slice3/u_mc_if.arrive_inverted[18]``) and the L2 inputs into the ports'
entries (79 ends, -17.4 ps). By the slice's timing views the top's sign-off
check read -14.5 ps at SS and -31.1 ps at FF: the views give the memory inputs
less hold than the flat design, whose input paths pass the top's pin buffers.

At FF in the functional mode, hold misses on 731 ports into the slices (-57.8 ps
at ``u_slice4/u_mc_if.trdat_inverted[92]``) and on 728 paths from the top's
registers into the slices (-46.6 ps at
``u_slice2/u_request.u_landing.out_inverted[30]``); the top's sign-off check
by the views read -31.1 ps. The first FF run of the functional mode was ended
by the machine running out of memory beside the slice's sign-off run (its
summary was then incomplete and the target failed, as it should); the
figures above come from its second run, alone in that mode.
