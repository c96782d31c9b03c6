droute-top-1: first detailed route of the top
=============================================

``droute-top`` at ``61f9cf1`` on the database of ``groute-top-8``, on 14
threads. Pin access found an access point for every pin, with no DRT-0418
warning and no DRT-0073 error, since the tiles now stand on the top's M5
tracks.

The 0th iteration took 40 minutes (7.7 CPU hours, 22 GB peak) and left
24,309 violations, most of them end-of-line keep-out and shorts on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    430      0    366      0     70      0     67      0
    EOL                  0   1158      0    234      0    216      0     31      0      8      0      0
    Metal Spacing       35    575      0    577      0    542      0    263      0     79      0      6
    Recheck             11   2869      0   2237      0   1051      0    231      0     23      0      4
    Short                0   1607     71   1123     32    564     43    233      6     62      2     79
    eolKeepOut           0   7146      0   1098      0    968      0    149      0     43      0      0
    Total wire length = 1036868 um.
    Total number of vias = 787521.

The 1st iteration took 48 minutes (9.2 CPU hours, 24.5 GB peak) and left
3,568 violations::

    [INFO DRT-0199]   Number of violations = 3568.
    [INFO DRT-0267] cpu time = 09:09:40, elapsed time = 00:48:23, memory = 20003.71 (MB), peak = 24509.19 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.

The run was stopped at the start of the 2nd iteration, after about
96 minutes, so the top has no routed database, GDS, views or sign-off run
yet. The next run starts again from ``groute.odb``.
