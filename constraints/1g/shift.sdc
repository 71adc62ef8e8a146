# Release 2.0, the 1 GHz grade: scan shift runs at 100 MHz as in release 1.3,
# so the shift constraints are release 1.3's unchanged.
source constraints/shift.sdc
