# Shift peak: a 50% toggle pattern through every chain. The bench runs its clock at the period it
# is given, so the shift run gets the 40 ns shift period.
[power]
mode = "shift"
workload = "test=shift +period_ns=40"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
