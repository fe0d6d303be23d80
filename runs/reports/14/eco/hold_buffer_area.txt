Hold-buffer area, lambro_dbf

item                  value
generator             scripts/hold_buffer_report.py
run                                                                      14
commit                6509df7
beam_part database    build/beam_part/6_final.odb
lambro_dbf database   build/eco/lambro_dbf/6_final.odb
beam_part 5_1_cts     build/beam_part/reports/5_1_cts/hold_cells.txt
beam_part 5_3_eco     build/beam_part/reports/5_3_eco/hold_cells.txt
beam_part 5_3_shift   build/beam_part/reports/5_3_shift/hold_cells.txt
lambro_dbf 5_1_cts    build/lambro_dbf/reports/5_1_cts/hold_cells.txt
lambro_dbf 5_3_eco    build/lambro_dbf/reports/5_3_eco/hold_cells.txt
lambro_dbf 5_3_shift  build/lambro_dbf/reports/5_3_shift/hold_cells.txt
lambro_dbf 5_3_eco    build/eco/lambro_dbf/reports/5_3_eco/hold_cells.txt
lambro_dbf 5_3_shift  build/eco/lambro_dbf/reports/5_3_shift/hold_cells.txt
result                PASS

A hold cell is one that a hold repair stage listed as added and that is still in the final database,
at the area of its final master. Cell area counts the standard cells without fill and decaps. The
block counts each level as often as it is placed, and a level's hold area in the block's share is
that of all its copies. The limit is under 10% of cell area, for each level and for the block.

Cells added by each stage

level       stage      listed  in_final  missing  resized  area_um2
beam_part   5_1_cts       344       344        0        0    5617.4
beam_part   5_3_eco       351       351        0        0    5731.7
beam_part   5_3_shift      91        91        0        0    1486.0
lambro_dbf  5_1_cts       347       347        0        0    5746.2
lambro_dbf  5_3_eco       178       178        0        0    2906.7
lambro_dbf  5_3_shift      54        54        0        0     881.8
lambro_dbf  5_3_eco        15        15        0        0     244.9
lambro_dbf  5_3_shift       0         0        0        0       0.0

Hold cells against cell area

level       copies  hold_cells  hold_um2  cells_um2  of_level_pct  of_block_pct  result
beam_part        4         786   12835.1   563953.6          2.28          2.03  ok
lambro_dbf       1         594    9779.6   267183.1          3.66          0.39  ok
block                     3738   61119.9  2522997.6                        2.42  ok

HOLD BUFFERS PASS
