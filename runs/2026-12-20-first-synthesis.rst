First synthesis of the link partition
=====================================

The first synthesis of ``dla_link`` at the planned ``DESKEW_DEPTH`` of 8 gave
10,559 cells, against the 23,000 that the plan estimated. The depth was then
swept over its accepted range on the same RTL, as the plan asks, to choose
the value nearest the estimate.

============== ======= =========
DESKEW_DEPTH   cells   registers
============== ======= =========
4              10,230
8              11,008
12             11,915  5,302
============== ======= =========

Each word of depth adds about 215 cells, so no accepted depth comes near
23,000. The partition is built with a depth of 12, which tolerates 11 word
times of lane skew. The estimate had assumed more lane logic than the design
needs, and no logic was added to reach it. The outline is sized from the
measured cell area, and the locked ceiling of 46,000 cells is far off.

The top's own logic synthesized to 16,653 cells with the partitions as black
boxes, close to the 17,000 planned.
