Kit views for synthesis and layout
==================================

The first build read every LEF and Liberty view from the kit's ``libs.ref``
folders. The early sign-off on the placed DEF (``3_2_scan_stitch.def``) then
stopped before any timing check, because the sign-off reads the layout with the
technology LEF of the flow's platform folder, which names its generated via
rules ``viagen56`` and ``viagen67`` where the kit's LEF names them
``viaTop1Array`` and ``viaTop2Array``::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The Makefile now takes every LEF and the standard-cell Liberty from the
platform folder, as the sign-off does. The platform's standard-cell Liberty is
an earlier revision than the kit's (0.1.3 against 0.1.4) with the same cells,
so synthesis and layout time with the same file as the sign-off.

.. list-table::
   :header-rows: 1

   * - Views
     - Early sign-off on the placed DEF
   * - Kit ``libs.ref`` LEF
     - lock PASS; placement, sdc, constrained and exceptions ERROR (ODB-0421)
   * - Platform LEF
     - lock PASS, sdc 23/23, constrained 19/19, exceptions 3/3 PASS, placement N/A

The SRAM Liberty went the other way. The platform's copy writes the A_DOUT
capacitance limit as ``"6.4e-14"`` (farads, quoted) where ``libs.ref`` writes
``0.064`` (pF), and no other line differs. The layout's repair read the quoted
value as picofarads, reported about 420 false capacitance violations at every
call (RSZ-0036) and never saw the real 64 fF limit, so the sign-off's
electrical check failed ``u_ptag.u_macro/A_DOUT[27]`` at 77 fF on a routed
layout. The SRAM Liberty is now taken from ``libs.ref`` in every stage, and
later routed layouts passed the electrical check at that pin.

Not checked: whether the two standard-cell revisions differ in timing. Every
stage and the sign-off now read the same one.
