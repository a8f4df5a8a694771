Spare cells, route-6
====================

``make spares`` on route-6's final database, against its placed database
(the release run reads the same databases). Spares are counted by type and by
region: the band between the macro rows and the core above and below it, each
split into thirds from west to east. The full list, with each spare's place and
clock net, is ``dmap_spares.txt`` in the hand-off set.

::

    region            a21o_1     buf_2     inv_2    mux2_1   nand2_1    nor2_1 sdfrbpq_1    xor2_1       all
    band centre           28         2        28        15        28        28         8        15       152
    band east             49         6        49        28        49        49        18        27       275
    band west             48         0        48        25        48        48         6        23       246
    north centre           9         2         9         5         9         9         5         6        54
    north east             4         0         4         2         4         4         0         2        20
    south centre           7         0         7         4         7         7         0         3        35
    south east             7         0         7         2         7         7         1         5        36
    all                  152        10       152        81       152       152        38        81       818
    area 10389.3 um2

    spares: PASS (818 spares as placed, outputs open, inputs tied)
