Shift stagger
=============

The stagger separation script (``make check-stagger``) was run on the placed
top (``build/rsmp_top/place.odb``) with 48 inverter pairs a step, in shift
mode with 5% derates, one session a corner. The top group had no clock tree
yet, so the script took the top tree's insertion as the lanes' least
insertion with 0.3 ns of intra-group skew, and said so in its output.

==========  ==================  ==========  ============  ==============================
Corner      Step (48 pairs)     Per pair    Least gap     Lane 3 rise before top fall
==========  ==================  ==========  ============  ==============================
slow        5.065 ns            0.1055 ns   -1.435 ns     -1.563 ns
typical     3.192 ns            0.0665 ns   1.690 ns      6.399 ns
fast        2.165 ns            0.0451 ns   1.007 ns      10.764 ns
==========  ==================  ==========  ============  ==============================

::

    pair fast: least gap 1.007 ns between lane0 rise / lane1 rise (need 1.50)
    STAGGER FAIL corner fast_1p32V_m40C
    pairs passing every corner: none in 1 to 200
    STAGGER FAIL: separation missed at slow_1p08V_125C, fast_1p32V_m40C

Diagnosis:

* The placed inverter pair has a slow-to-fast ratio of 2.34, not the 2.12
  that a bare chain of cells gives in the Liberty tables. At 48 pairs the
  slow spread is 21.3 ns late-derated, so lane 3's rising edge comes after
  the top group's falling edge. At most 41 pairs fit the slow corner.
* At the fast corner the gaps suffer from the branches between each tap and
  its lane's clock pin, which are unequal before the tree (select and branch
  2.57, 1.40, 1.09 and 0.40 ns slow for lanes 0 to 3). The plan allows 0.1 ns
  between branches.

Fix: 40 pairs a step (``rsmp_pkg::STAGGER_STEP_PAIRS``), and the branches
balanced by the top's clock tree. The fast corner then has a margin of a few
tens of picoseconds, which the script must confirm after the tree; until
then the separation target stays open.
