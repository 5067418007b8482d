Lane routing trial
==================

The lane's main layout risk is pin access on the four banks, which
are turned (R90 west, R270 east) so that their pins face the centre column.
Before the clock tree, the placed lane was routed globally and in detail as a
trial (``flow/lane/trial_route.tcl``).

Global route, Metal2 to Metal5::

    Metal2           90375         59771           66.14%             0 /  0 /  0
    Metal3          160289         70936           44.26%             0 /  0 /  0
    Metal4          229809         82975           36.11%             0 /  0 /  0
    Metal5          272614         12710            4.66%             0 /  0 /  0
    Total           753087        226392           30.06%             0 /  0 /  0

Detailed route converged to no violation::

    [INFO DRT-0199]   Number of violations = 689.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

All 740 nets on the banks' 752 pin shapes were wired, with no marker at a
bank pin. The router reported 277 bank pin shapes off its track grid
(DRT-0418) and reached them anyway. The turned banks therefore stay, and the
fallback of two unrotated bank rows is not needed.
