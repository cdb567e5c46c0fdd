Rail cut below the keep-out
===========================

The first ci-flow run failed the supply check on the global placement::

    [WARNING PSM-0038] Unconnected shape on net VDD at (167.778um, 258.381um) - (167.886um, 258.399um), layer: M1.
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_952_Right_1630/VDD at location (167.832um, 258.390um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The keep-out starts at y = 258.4 um, and row 952 ends at 258.39 um, so its top rail passes 1 nm below the keep-out's routing blockages on M1 and M2. pdngen ended that rail at the blockage's west edge (x = 157 um), although the row itself ran on to the east edge. The endcap at the east end of the row, and any cell placed east of 157 um in it, lost VDD.

The floorplan now cuts short every row whose top rail lies within 0.1 um of the keep-out, not only the rows that overlap it. Row 952 ends at 157 um like the rows above it, and check_power_grid passes on both nets. The keep-out area without rows grows by one row (0.27 um) on its south side, which costs about 3 um2 of placement area.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
rows cut short at the keep-out  40           41
check_power_grid VDD            PSM-0069     pass
check_power_grid VSS            pass         pass
=============================== ============ ============
