Runs
====

One line a run that decided something; the record named in the first column
has the details. Timing is setup at the slow corner and hold at the fast
corner, 5% derates and 0.26/0.05 ns uncertainty; "ideal" means before the
clock tree. Area is standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 10 10 10 8 8 12

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - lane_placement, 900 um outline
     - lane
     - placement, ideal
     - +0.353
     - 0
     - n/a
     - n/a
     - n/a
     - 486,550
   * - lane_placement, 969.6 um outline
     - lane
     - placement, ideal
     - +0.442
     - 0
     - n/a
     - n/a
     - n/a
     - 486,550
   * - lane_trial_route
     - lane
     - detailed route trial
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 486,550
   * - top_placement, first
     - top
     - placement, ideal
     - -11.271
     - -7,157
     - -16.271
     - n/a
     - n/a
     - 2,030,000
   * - top_placement, second
     - top
     - placement, ideal
     - -1.162
     - -84.9
     - +0.039
     - n/a
     - n/a
     - 824,224
   * - top_placement, third
     - top
     - placement, ideal
     - +0.005
     - 0
     - +0.038
     - n/a
     - n/a
     - 876,232
   * - stagger, 48 pairs
     - top
     - placement, ideal
     - separation -1.435 slow, +1.007 fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
