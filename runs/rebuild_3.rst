Rebuild 3: first layout of the mended top
=========================================

``make signoff`` in a fresh clone of commit de3bccb, with an empty build folder and
the lock beside it, on a new machine of the same kind, from 20:45. The commit holds
the register port's reset mend (record reset_request_1), the input writer's demand
order (record block_order_1), the top's flow putting the register port's flops on the
scan chains itself, and ``make signoff`` without the scan ECO's steps, with flat timing
at SS, TT and FF.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile-final, tile-eco
     - 3,039 s, 456 s
     - ended
   * - views, views-check
     - 655 s, 1 s
     - the four rebuilt views equal the committed ones
   * - signoff-tile (8 jobs, beside the top's route)
     - 888 s
     - SIGNOFF PASS, 28 checks, the figures of signoff_tile_9
   * - top-final
     - 6,787 s
     - failed at the fill step, after a clean detailed route (below)
   * - every later top step
     - 0 to 392 s
     - failed on the missing database

The top's global route had no overflow and a flow estimate of +10.19 ps of setup
(setup margin 10 ps). The detailed route took 1 h 04 min at a peak of 28.5 GB and
ended with 0 violations. The machine's memory in use peaked at 35.5 GB with the tile's
sign-off beside it. The fill step then stopped::

    [INFO DPL-0001] Placed 150064 filler instances.
    [WARNING DPL-0010] Blocked layers check failed (2).
     u_central_file.gen_entry\[6\].word\[16\]$_DFF_P_
     u_spine_context.gen_slot\[13\].pops\[6\]$_DFF_P_
    [ERROR DPL-0033] detailed placement checks failed.

The routed database already fails the check before any filler is placed. Both flops
lie in the rows next to the die's centre line, under the pin stubs of the clk trunk,
which is routed alone and held as special wires (M3 stubs and vias of
``clknet_trunk_center`` at x = 242.2 um and of ``clknet_trunk_pair_w`` at x = 156.9 um
reach 0.07 to 0.26 um into the next row). The earlier tops had no cell there.

Fix
---

Commit ea55b2f moves every placed cell that a trunk shape on M1 to M3 overlaps, under
temporary hard blockages, in the step that holds the trunk, and checks the placement.
Run alone on this rebuild's ``5_1_grt.odb`` it moved 10 cells (the two flops, two
spine repeaters, a hold buffer and five others), 8.7 um in all and 1.1 um at most,
and ``check_placement`` passed. The detailed route, the fill and everything after
them have not run on it. The figures of the new top, its sign-off and its flat timing
(TT included) are therefore still to come.
