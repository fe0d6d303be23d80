# Excerpt of build/checks/eco/flat/lambro_dbf/func.fast/clocks.txt, copied for the run record
clock     region     registers   min_ns   max_ns  skew_ns
clk_half  lambro_dbf      1306    1.773    1.967    0.194
clk_half  all            10958    1.734    1.973    0.239
clk_half  u_beam0         2413    1.761    1.963    0.202
clk_half  u_beam1         2413    1.752    1.954    0.202
clk_half  u_beam2         2413    1.770    1.973    0.202
clk_half  u_beam3         2413    1.734    1.936    0.202
clk_main  lambro_dbf        15    1.828    1.834    0.006
clk_main  all             1659    1.828    2.041    0.214
clk_main  u_beam0          411    2.009    2.041    0.033
clk_main  u_beam1          411    1.999    2.032    0.033
clk_main  u_beam2          411    1.986    2.019    0.033
clk_main  u_beam3          411    1.961    1.993    0.033
clk_qtr   lambro_dbf       393    1.748    1.925    0.176
clk_qtr   all              393    1.748    1.925    0.176

crossing            region     launches captures  skew_ns
clk_main>clk_half   u_beam0         117      172    0.227
clk_main>clk_half   u_beam1         117      172    0.227
clk_main>clk_half   lambro_dbf        1      812    0.139
clk_main>clk_half   u_beam3         117      172    0.207
clk_main>clk_half   u_beam2         117      172    0.195
clk_half>clk_main   u_beam0          95       94    0.175
clk_half>clk_main   u_beam1          95       94    0.180
clk_half>clk_main   u_beam2          95       94    0.199
clk_half>clk_main   u_beam3          95       94    0.154
clk_main>clk_qtr    lambro_dbf        1       59    0.073
clk_qtr>clk_main    -                 0        0        -

partition   clk_main_ns  clk_half_ns  diff_ns
u_beam0           0.900        0.858    0.042
u_beam1           0.890        0.849    0.042
u_beam2           0.877        0.866    0.011
u_beam3           0.852        0.830    0.022
