Floorplan check on damaged databases
====================================

The floorplan check (``make check-floorplan``) passed all 59 items on the first placement
(:doc:`place_01`). To show that it can fail, ``make check-floorplan-faults`` writes eight copies of
the placed database, each with one deliberate fault, and requires the check to fail on each at the
item named after the fault. All eight were caught in a CI run from a clean clone:

.. code-block:: text

   PASS fault flipped_memory: FAIL row 1 holds two RM_IHPSG13_2P_256x32_c2_bm_bist: ['u_search_up.u_queue.u_ram.u_macro']
   PASS fault cell_in_halo: FAIL no cell inside a halo: 1 cells, first ['_123332_']
   PASS fault pin_on_wrong_edge: FAIL pin sides: 1 misplaced, first ['hit_data[5]']
   PASS fault readout_out_skewed: FAIL readout_out[i] level with readout_in[i]: 1 bits off, first [7]
   PASS fault routing_above_metal5: FAIL signal routing layers: levels 2 to 6
   PASS fault halo_missing: FAIL halo u_search_up.u_road_ram.u_macro: [0.0, 0.0, 0.0, 0.0]
   PASS fault memory_off_grid: FAIL macro u_search_down.u_map.u_ram.u_macro legal: FIRM at 1351.201, 646.38
   PASS fault loose_supply: FAIL every supply pin connected: 1 loose, first ['_123332_/VDD']

The flipped memory moves out of its row when it is mirrored in place, so the row count fails before
the pin side is reached. Scan chains are not yet stitched, and the check does not trace them.

The flow's own constraint step was also given a copy of the functional SDC with one exception on a
misspelt port. It stopped before placement:

.. code-block:: text

   [WARNING STA-0366] port 'hit_dta*' not found.
   constraints name objects that do not exist
