..
   ===========================================================================
   place_first.rst : first floorplan and placement of the full RTL
   ===========================================================================

=================================================
Run record: first floorplan and global placement
=================================================

1. Run
======

The full RTL with ``ORD_DEPTH`` = 64 was synthesized, floorplanned and placed
by ``make place``, on 8 threads. Timing is the placement estimate at the slow
corner (SS, 0.63 V, 100 C) with the flow constraints: 5% derates on cells and
nets, 10% on the macros, the specification's uncertainty, ideal clocks, scan
flops swapped in and the RTL's clock gates. Hold is read at the fast corner
before the clock tree. The run took 15 s of synthesis, 4 s of floorplan and
17 s of placement.

2. Floorplan
============

The outline follows from 52% utilization of the scan-swapped cells
(8,721 um2) and the macros (10,393 um2). The figures of the floorplan are
listed below.

==============================  =========================
Figure                          Value
==============================  =========================
Die                             164.21 x 229.23 um
Core                            162.05 x 227.07 um
Height to width                 1.396
East band, logic only           35.2 um
M7 stripes                      7 of 122 tracks (7.81 um)
                                every 23.46 um
M7 stripes over channels        0.0 um
Via stacks on M7                1,638
Scan flops swapped              13,182
==============================  =========================

The stripes were shifted by whole tracks to keep them off channels A and B,
where the four ways meet the merge logic, so they lie over the macro columns
and the outer bands instead.

3. Results
==========

The placement figures are listed below.

==============================  ================
Figure                          Value
==============================  ================
Setup WNS, slow corner          +33.1 ps
Setup TNS, slow corner          0.0 ps
Hold WNS, fast corner           -11.9 ps
Cells (no tap or fill)          56,285
Cell area                       9,073.7 um2
Utilization                     52.9%
Placement overflow              0.0985
SLVT share                      2.2%
==============================  ================

The worst setup path is the retransmit window's sequence compare, a 16-bit
ripple of full adders:

.. code-block:: text

   Startpoint: u_retx.next_new[0]$_DFFE_PP_
   Endpoint: u_retx.apply_oldest_value[1]$_DFF_P_
     92.01 ^ u_retx.next_new[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    200.13 ^ _068783_/CON (FAx1_ASAP7_75t_L)
    783.44 v _068805_/SN (FAx1_ASAP7_75t_L)
   1014.04 ^ u_retx.apply_oldest_value[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             33.10   slack (MET)

The hold miss is a collar register into the retransmit macro
(``u_retx.u_win1.we_q`` to ``u_retx.u_win1.u_ram``), which the hold repair
after the clock tree fixes.

4. Unconstrained endpoints
==========================

A placement with a false path on ``scan_en`` and ``test_mode`` in the flow
constraints stopped on 13,336 unconstrained endpoints, every one a scan
enable pin (13,182 flops and the clock gates):

.. code-block:: text

   Warning: There are 13336 unconstrained endpoints.
     datapath_rst_n$_DFF_P_/SE
     u_apply.check_match[0]$_DFFE_PP_/SE

The flow constraints now give both ports an input delay of 0 on ``clk``, so
that the scan enable tree is built and timed at the core period and the
shift paths keep their hold check. The setup WNS moved from +82.3 ps to +33.1 ps, because the
``scan_en`` tree is now timed. Sign-off's modes hold both ports by case
analysis, and the shift mode gives them 5 ns.

5. Port buffers
===============

Sign-off asks for a buffer at every switching port, so the placement stage
runs ``buffer_ports`` before repair. It added 334 input and 296 output
buffers, and the WNS did not move.

6. Stops of the flow
====================

Each condition on which the CI part of the flow must stop was provoked once
on this layout. The results are listed below.

==================================  ====================================  ===========================
Condition                           Input                                 Stop
==================================  ====================================  ===========================
Constraint that matches nothing     flow constraints with a false path    floorplan stage, on the
                                    from a port that does not exist       warning in its log
Unconstrained endpoint              false path on ``scan_en`` and         placement stage, 13,336
                                    ``test_mode``                         endpoints
Unconnected supply                  one cell's VDD pin disconnected       placement stage report
Illegal macro, pin side, M7,        ``tests/cases/floorplan_bad``         floorplan check, 25 misses
scan flop
==================================  ====================================  ===========================

7. Not checked
==============

The scan chains are not stitched, the clock tree is not built and nothing is
routed. The timing is an estimate with ideal clocks and placement wires.
The macro arcs rest on typical-only views with the 10% derate, so every
macro path figure is an estimate.
