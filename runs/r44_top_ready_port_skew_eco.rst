r44: the ECO stage moves the ready register's clock buffers, and the top's clocks pass on r43's routes
=======================================================================================================

r44 ran the ECO stage of the flow with the ready register's port skew step on r43's routed
database, then the final stage, GDS, ``signoff`` and the own checks, in the checkout's own build
folder at ``THREADS=6`` (``make final-top``, ``signoff run --record signoff/dcc_top.toml -j 6``,
``make -k signoff-scripts``). Everything up to the detailed route is r43's.

In r43 the ready register ``u_control.in_ready`` lay 58.8 ps after the mean clock arrival at SS,
against the 47.2 ps allowed to port registers. Its leaf buffer's feed from spine A had been routed
256 um long, 196 um of it on M7 over tile 6, where r41 routed it in 155 um. After the select
registers' step, the ECO stage now moves the ready register's leaf buffer and then the feed's buffer
to the next faster threshold voltage while the register lies within 3 ps of the limit after the
mean:

::

    READY PORT SKEW: clkbuf_leaf_29_clk_regs to BUFx4_ASAP7_75t_SL, u_control.in_ready$_SDFF_PN1_ now 46.8 ps after the mean against 47.2 ps
    READY PORT SKEW: clkbuf_4_8_0_clk_regs to BUFx12f_ASAP7_75t_SL, u_control.in_ready$_SDFF_PN1_ now 44.6 ps after the mean against 47.2 ps

The step ran out of faster flavours 0.4 ps short of its 3 ps guard. The rest of the ECO made the same
moves as in r43.

.. list-table::
   :header-rows: 1

   * - Check
     - r43
     - r44
   * - clocks (``signoff``)
     - fail: ``u_control.in_ready`` 58.8 ps after the mean at SS, 2 of 2,081 port registers over
     - pass, 24 of 24 items
   * - setup at SS, hold at FF (``signoff``)
     - -125.5 ps, +9.7 ps
     - -125.5 ps, +9.7 ps (unchanged)
   * - pins over the slew limit at SS
     - 93
     - 93 (unchanged)

``signoff`` on the top read SIGNOFF FAIL with 25 checks passed (failed: ir, slack; open: routing,
electrical). The ir check fails only on its pending row, written for r41, which matched nothing;
the drop reads as in r43 (1.66%, 1.80%, 1.70%). Setup, slew and the one M2 spacing violation are r43's,
since the two moved buffers change no data path. drc took 33 minutes.

The own checks read as on r43's files: all pass but flat timing, which fails 7 of its 10 runs with
the same figures (setup -125.5 ps at SS, -104.6 ps into tiles 1 and 3, hold -3.1 ps into tile 2 with
the tile at SS and the top at FF). The pending list now follows r44, without the ir row.
