Lane placement with the first PE
================================

The first complete lane flow (synthesis, floorplan, scan swap, grid, global and detailed placement) at SS with
scan flops, clock gates, 5% derates and 25 ps uncertainty, with an ideal clock, missed setup in the PE:

.. code-block:: text

   wns max -65.18
   tns max -3349.30
   g_pe[1].u_pe/rr_low[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  826.01  891.20  -65.18 (VIOLATED)
   Startpoint: g_pe[1].u_pe/amplitude_q[16]$_DFFE_PP_

Every failing endpoint lay in the first multiplier stage, which formed two 16 x 8 partial products with
carry-propagate adders. SLVT was 24.2% of the cells with ``ASAP7_USE_VT = LVT RVT SLVT``.

Fix, in the RTL: the PE now reduces each product to two rows in carry-save form and keeps the accumulator in
that form, so the only full adds are one 34-bit add and the 20-bit rounding increment, at the same 5-cycle
latency. Run 003 shows the result.
