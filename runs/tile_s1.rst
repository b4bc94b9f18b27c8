.. ===========================================================================
.. tile_s1.rst : first full sign-off run of the tile
.. ===========================================================================

====================================
Run tile-s1: First Tile Sign-off
====================================

The routed tile of run tile-p1 was given to the sign-off command with every
check (`signoff run signoff/render_tile.toml`, 10 minutes). The verdict was
FAIL, but almost every failure was a pending row under which nothing failed
any more. The checks that failed on their own are listed below.

============= ==================================================== ==========================
Check         Report line                                          Cause
============= ==================================================== ==========================
ir            power.sources ['M5', 3.888, 7.1] lies on no wire of  feed points not on the
              VDD                                                  tile's M5 straps
electrical    cfg_write meets logic with no buffer or pad          no input buffer on that
                                                                   port
goals         no [[goal]] has a bound                              the tile lists no goal
record        runs/signoff.csv has no row for render_tile          no recorded run yet
============= ==================================================== ==========================

The figures of the run were setup slack +25.3 ps, hold slack +14.3 ps, power
8.22 mW on the workload, cell area 4,973 um2 and 142.9 mm of signal wire.
Equivalence passed; the RTL check rests 979 of 15,753 compare points (the
compositor's restructured products) on 20,000 random cycles. DRC ran on 36 of
104 windows and found only the 14,144 markers of the seven rules that stock
blocks also break. Mutants passed the bar (27 of 30 drawn caught), but three
survived and need better tests: slot 0's P3 bit 18, the SCALE write enable of
slots 0 and 2, and bit 14 of the blue curve's shifted term.
