Data slews of release 1.0
=========================

The worst setup path of the release run of ``5549c6f`` (``make signoff
SIGNOFF_FLAGS=--release``, layout DEF sha256 ``e0c8dce61aaaa5ab``) runs from the
fail readout select to a fail row register, through the switched region and a
clamp. It meets timing by 0.056 ns at the slow corner in ``func``, but two of its
stages are slow edges on long wires, and the capturing flop pays for them in its
setup time. From ``timing/func/slow_1p08V_125C/setup.rpt`` of that run::

    Fanout     Cap     Slew    Delay     Time   Description
         6  115.20   0.3228   0.6225   2.0902 v fail_select[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
         1  119.38   1.5548   1.2411   4.2613 ^ u_switched._15067_/Y (sg13g2_a22oi_1)
         1   10.54   0.3672   0.6279   4.8891 v u_switched._15068_/Y (sg13g2_nand4_1)
         1  124.60   0.6430   0.6961   5.5853 v g_clamp[89].u_clamp.u_cell/X (sg13g2_and2_1)
         1  163.88   0.6075   0.7631   6.3483 ^ _24808_/Y (sg13g2_nand2_2)
         1  106.09   1.4546   1.5295   7.8778 v _24812_/Y (sg13g2_nand3_1)
                                       -0.6424   library setup time
                                        0.0559   slack (MET)

Every pin is inside the kit's transition limits, so the sign-off's slew check
passes, and the worst slew that it reports at that corner is 0.544 ns at an SRAM
input against its 0.595 ns limit. The flow's repair steps work to the kit's
transition limits and to slack, and set no lower slew target for data nets. A
weak gate at the end of 100 fF or more of wire costs about 1.2 to 1.5 ns, and a
1.45 ns edge at a flop's input adds about 0.4 ns to its setup time.

The layout of release 1.0 is not changed, so these slews stay. A next layout
would change three things, none of them tried yet:

- A data slew target for repair below the kit's limit, about 0.75 ns at the slow
  corner (``set_max_transition`` in the flow's repair constraints), so that gates
  like ``u_switched._15067_`` are upsized or buffered.
- A clamp cell with more drive for the clamps whose readers are far away, or the
  clamp placed next to its reader instead of at the boundary. ``g_clamp[89]``
  drives 125 fF with an ``sg13g2_and2_1``.
- The fail readout placed by the data flow: the fail row registers and their
  select mux near the register port, and the select registers, whose outputs
  carry 115 fF to six loads, next to the mux that they steer.
