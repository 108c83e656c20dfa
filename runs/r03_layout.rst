r03: clock tree, routing and GDS on the 53% outline
===================================================

Three runs took the block from placement to a routed, filled and streamed layout (``make layout`` at 8 threads). The third is the flow at commit c274bc8, and the first two ran with the settings named below before that commit.

The die was re-derived from the placed cell area of r02 with 5% allowed for the tree and hold cells: (828,000 + 969,000 x 1.05) / 0.53 gives a core of 3,482,000 um2 and, as a 2:1 rectangle with the core inset 10 um, a die of 2,670 x 1,335 um. The south pins moved to x 1,800 to 1,886 um, the west end of the new eastern third.

Run 1: density 0.62
-------------------

Placement at the committed target density of 0.62 packed the cells into a hot spot under the north gap and left the eastern third of the core empty. Global route overflowed the adjusted capacity by 22 tracks on 20 gcell edges, tightest at 110% under the east end of ``u_snap3``. The run stopped at global route.

.. image:: r03_run1_density062_rudy.png
   :width: 80%

A density of 0.55, close to the core's 52% fill, spreads the cells over the core. Placed timing stayed at +1.13 ns, and the first global route had no overflow.

Run 2: density 0.55, func mode only
-----------------------------------

Routed with no router violation. The flow's own timing read setup +0.720 ns and hold +0.234 ns at the slow corner, +0.082 ns hold at the fast corner. The sign-off command's slack check then failed in the shift mode::

   removal  rst_n -> u_reset_sync.stages[0]        -0.027 ns (fast)
   hold     slp_wake_req -> u_wake_sync.meta      -0.016 ns (fast)

Those paths carry ``set_false_path -hold`` in ``func``, so the repair, which timed ``func`` alone, never saw them. The flow now reads ``shift.sdc`` as a second mode, and every repair and report covers both modes at both corners.

Run 3: both modes (commit c274bc8)
----------------------------------

.. image:: r03_final_layout.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - cts (estimate)
     - global route
     - route (extracted, nominal RC)
   * - func setup, slow (ns)
     - +0.122
     - +0.261
     - +0.320
   * - func hold, slow (ns)
     - +0.240
     - +0.224
     - +0.213
   * - func hold, fast (ns)
     - +0.100
     - +0.100
     - +0.089
   * - shift hold, fast (ns)
     - +0.100
     - +0.100
     - +0.095

TNS is zero at every stage. The worst setup path is the 3 ns bound on the sleep inputs, which lost about 0.4 ns to the hold cells that the shift mode needs on the same ports. The worst path between registers has +0.69 ns (PN chips into a lane's sum).

The clock tree is built for the registers first, with the SRAM clock pins disconnected, a skew bound of 0.1 ns and at most 8 sinks a leaf buffer. The ten SRAM clock pins then get their own branch from the root buffer, which the stage measures and holds to a lead of 0.6 to 0.8 ns over the registers at the slow corner. The tree has 1,477 buffers on the register side and 10 on the SRAM branch, 11 levels deep.

.. image:: r03_global_route_congestion.png
   :width: 100%

Global route uses 27.6% of Metal2, 26.4% of Metal3, 17.5% of Metal4 and 19.1% of Metal5. After the repair inside global route, 5 gcell edges are one track over the adjusted capacity, where the real tracks are free, and detailed route closed with no violation after 7 iterations. Antenna repair placed 24 diodes, and check_antennas then finds none. 133,369 fill cells (no decap) were added. The standard-cell area is 1,001,519 um2, 3.4% above placement, which puts the block at 52.6% of its core.

Not done in this run: antenna diodes beside the SRAM inputs and their read flops, as the kit's notes advise, and the strict antenna deck. The flow extracts at nominal RC for both corners, and sign-off's max and min RC read about 0.12 ns worse at slow setup.
