flow_run13 and flow_run14: where the hold padding puts its cells
=================================================================

Both runs took flow_run12's flow into ``build/flow`` with the two changes that had helped its ECO, applied behind the tree as well: each delay cell placed beside the pin that it drives, and (flow_run13) 0.2 ns of setup room asked at the net that drives a padded pin, or (flow_run14) none lost there.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup (ns)
     - Routed setup, slow (ns)
     - Routed hold, fast (ns)
     - After the ECO, setup (ns)
     - After the ECO, hold (ns)
   * - flow_run12 (tool places the cells, no room asked)
     - -0.024
     - -0.552 (TNS -159)
     - -0.172 (TNS -5.4)
     - -0.661 (TNS -292)
     - -0.145 (TNS -1.9)
   * - flow_run13 (beside the pin, 0.2 ns at the driver)
     - +0.092
     - -0.510 (TNS -139)
     - -0.675 (TNS -120)
     - -0.579 (TNS -253)
     - -0.588 (TNS -52.8)
   * - flow_run14 (beside the pin, no loss at the driver)
     - +0.092
     - -1.310 (TNS -1,406)
     - -0.631 (TNS -48.7)
     - not read
     - not read

With room asked at the driver, 635 pins found no short branch behind the tree and kept their hold misses through routing. Without it, the cells beside their pins slowed the routed design by 0.8 ns. The tree stage therefore keeps flow_run12's way (the tool places each cell, and no room is asked at the driver), and only the ECO on the routed design puts cells beside their pins and asks for the room. The placed figure of +0.092 ns comes from the same placement as flow_run12's, read in the placed report with estimates from the extraction rules; flow_run12's -0.024 ns is the placement repair's own last figure.
