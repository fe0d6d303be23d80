# Excerpt of build/checks/eco/flat/lambro_dbf/func.slow/clocks.txt, copied for the run record
clock     region     registers   min_ns   max_ns  skew_ns
clk_half  lambro_dbf      1306    4.200    4.491    0.291
clk_half  all            10958    4.008    4.504    0.496
clk_half  u_beam0         2413    4.036    4.488    0.452
clk_half  u_beam1         2413    4.025    4.477    0.452
clk_half  u_beam2         2413    4.052    4.504    0.452
clk_half  u_beam3         2413    4.008    4.460    0.452
clk_main  lambro_dbf        15    4.293    4.322    0.028
clk_main  all             1659    4.293    4.694    0.401
clk_main  u_beam0          411    4.639    4.694    0.055
clk_main  u_beam1          411    4.628    4.682    0.055
clk_main  u_beam2          411    4.596    4.651    0.055
clk_main  u_beam3          411    4.565    4.620    0.055
clk_qtr   lambro_dbf       393    4.085    4.507    0.422
clk_qtr   all              393    4.085    4.507    0.422

crossing            region     launches captures  skew_ns
clk_main>clk_half   u_beam0         117      172    0.389
clk_main>clk_half   u_beam1         117      172    0.388
clk_main>clk_half   lambro_dbf        1      812    0.197
clk_main>clk_half   u_beam2         117      172    0.331
clk_main>clk_half   u_beam3         117      172    0.343
clk_half>clk_main   u_beam0          95       94    0.332
clk_half>clk_main   u_beam1          95       94    0.361
clk_half>clk_main   u_beam2          95       94    0.379
clk_half>clk_main   u_beam3          95       94    0.312
clk_main>clk_qtr    lambro_dbf        1       59    0.170
clk_qtr>clk_main    -                 0        0        -

partition   clk_main_ns  clk_half_ns  diff_ns
u_beam0           2.043        1.993    0.050
u_beam1           2.032        1.983    0.049
u_beam2           2.000        2.007    0.007
u_beam3           1.970        1.965    0.006
