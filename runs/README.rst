=========
Run table
=========

Each run below was made with the flow scripts and RTL of the commit named in
its row, at 8 threads. Slack is at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, 5% derates and 30 ps setup uncertainty; hold, overflow and DRC
are not reached before clock-tree synthesis and routing. Area is the standard
cell area after the stage, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Queues
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 1a41937
     - 16
     - detailed placement
     - +27.4
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - place_r1_r2.rst
   * - R2
     - e167883
     - 12
     - detailed placement
     - +44.6
     - 0
     - not run
     - not run
     - not run
     - 12,343
     - place_r1_r2.rst
   * - R3
     - 6d23ef9
     - 12
     - detailed placement
     - +77.2
     - 0
     - not run
     - not run
     - not run
     - 12,457
     - place_r3.rst
