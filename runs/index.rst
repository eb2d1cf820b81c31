Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack figures are at
ss_100C_1v60 with 5% derates and 0.36 ns setup uncertainty, taken at the last stage that reported
timing (ideal clocks at placement, propagated after the clock tree, global-route parasitics for a
run that reached detail route, extracted parasitics from run 32 on), so they are estimates; SRAM
paths rest on the typical-only model.
Hold is at ff_n40C_1v95. Overflow is empty until global route and DRC until detail route; DRC is
the detail router's own count.

=== ============ ========== ============= ========= ========== ====== ======== ======= ====================== =========
run level        commit     stage reached WNS (ns)  TNS (ns)   hold   overflow DRC     area / cells            record
=== ============ ========== ============= ========= ========== ====== ======== ======= ====================== =========
1   mac_quad     b87065b    placed        +0.484    0          --     --       --      231,000 um2 / 34,411   001
2   chol         b87065b    placed        -8.970    --         --     --       --      4.38 mm2 / 122,097     002
3   chol         b87065b    placed        -1.820    -810.4     --     --       --      4.38 mm2 / 122,097     002
4   chol, model  6833f8d    schedule      --        --         --     --       --      --                     003
5   mac_quad     b982fc5    placed        +0.093    0          --     --       --      203,536 um2 / 26,696   004
6   mac_quad     c40220d    placed        +0.131    0          --     --       --      203,536 um2 / 26,696   004
7   chol         726eba4    placed        -7.328    -13,472    --     --       --      3.86 mm2 / 85,615      005
8   chol         f478028    placed        -1.954    -95.8      --     --       --      3.79 mm2 / 81,277      006
9   chol         a293a8f    placed        -0.013    -0.021     --     --       --      3.69 mm2 / 66,582      007
10  chol         8540445    global route  -1.149    -66.0      +0.032 287,463  --      3.73 mm2 / --          008
11  chol         ef2c1be    global route  -0.075    --         +0.050 97,477   --      3.69 mm2 / --          009
12  chol         ef2c1be    global route  -0.182    -0.807     +0.050 89,404   --      3.69 mm2 / --          009
13  mac_quad     002eab1    clock tree    +2.111    0          +0.052 --       --      198,000 um2 / --       010
14  mac_quad     002eab1    global route  +2.111    0          +0.052 4,113    --      198,000 um2 / --       011
15  mac_quad     901e3f6    global route  +0.922    0          --     18,470   --      198,000 um2 / --       011
16  mac_quad     cda0866    global route  +1.019    0          +0.092 0        --      206,000 um2 / --       012
17  mac_quad     cda0866    detail route  -1.521    -2.408     +0.109 0        13      208,000 um2 / --       012
18  chol         cda0866    global route  -0.090    -0.166     +0.050 56,903   --      3.69 mm2 / --          013
19  chol         cda0866    clock tree    -0.083    -0.306     +0.050 --       --      3.69 mm2 / --          014
20  mac_quad     0df4073    detail route  -1.521    -2.408     +0.109 0        13      208,000 um2 / --       016, 017
21  chol         0df4073    global route  --        --         --     3,998    --      3.69 mm2 / --          015
22  chol         98d49ae    global route  -1.038    -160.8     +0.032 0        --      3.68 mm2 / --          015
23  chol         scratch    global route  -3.307    -839.2     --     --       --      3.69 mm2 / 55,580      016
24  mac_quad     scratch    global route  +0.445    0          +0.052 0        --      210,000 um2 / --       017
25  mac_quad     1f8dd2a    global route  --        --         --     133      --      -- / --                017
26  chol         scratch    global route  -4.367    --         -0.339 0        --      3.67 mm2 / 53,780      018
27  mac_quad     a328b32    detail route  +0.445    0          +0.052 0        9       210,000 um2 / --       017
28  mac_quad     scratch    sign-off      -0.419    -2.926     +0.075 0        9       204,680 um2 / 26,802   019
29  mac_quad     1180326    ECO           +0.445    0          --     --       106     -- / --                020
30  mac_quad     cfd3149    detail route  +0.538    0          +0.072 0        6       209,968 um2 / --       021
31  chol         scratch    global route  -2.463    -845.9     -0.011 0        --      3.73 mm2 / --          022
32  mac_quad     2481c9b    detail route  -2.396    -247.5     +0.049 0        0       206,093 um2 / 26,794   024
33  chol         scratch    detail route  --        --         --     not met  112971  -- / --                023
34  chol         scratch    global route  -2.372    -929.1     --     not met  --      3.68 mm2 / --          023
35  mac_quad     scratch    sign-off      -2.396    -247.5     +0.066 0        0       206,093 um2 / 26,794   024
36  mac_quad     scratch    global route  +0.931    0          +0.068 0        --      -- / --                025
37  mac_quad     54e9655    global route  +0.931    0          +0.068 0        --      210,363 um2 / --       025
39  mac_quad     ea98abc    detail route  -0.108    -0.108     +0.070 0        0       -- / --                027
40  chol         scratch    global route  -2.440    --         +0.017 0        --      3.80 mm2 / --          026
41  chol         scratch    global route  --        --         --     56,261   --      3.67 mm2 / --          026
42  mac_quad     scratch    sign-off      -0.108    -0.108     +0.072 0        0       206,608 um2 / 26,856   027
43  chol         scratch    global route  -1.641    --         +0.022 0        --      3.77 mm2 / --          026
43  chol         scratch    detail route  --        --         --     --       0       -- / --                029
44  mac_quad     trial      ECO           --        --         --     --       75      -- / --                028
45  chol         scratch    clock tree    -0.954    -28.2      +0.048 --       --      3.78 mm2 / --          029
46  mac_quad     9c5b267    ECO           --        --         --     --       0       -- / --                028
47  chol         scratch    sign-off      -4.203    -2120      -0.032 --       0       3.81 mm2 / 74,049      029
48  mac_quad     9c5b267    sign-off      +0.213    0          +0.072 --       0       206,688 um2 / 26,858   028
49  chol         aefa2e2    global route  -1.569    -535.6     +0.047 0        --      3.80 mm2 / --          029
50  mac_quad     a753965    ECO           --        --         --     --       0       207,057 um2 / 26,880   028
51  mac_quad     a753965    sign-off      +0.167    0          +0.072 --       0       207,057 um2 / 26,880   028
52  chol         a753965    global route  -1.569    -535.6     +0.047 0        --      3.80 mm2 / --          029
54  mac_quad     1cfffa6    ECO round 2   +0.166    0          +0.072 --       0       207,072 um2 / 26,883   030
55  chol         9409c17    crossings     --        --         --     --       --      -- / --                030
56  mac_quad     1cfffa6    sign-off      +0.166    0          +0.072 --       0       207,072 um2 / 26,883   030
53  chol         ff11e9e    detail route  --        --         --     --       0       -- / --                031
58  chol         scratch    clock tree    -0.513    -5.1       +0.050 --       --      -- / --                031
57  mac_quad     af0dbb4    detail route  --        --         --     0        0       -- / --                031
59  chol         ffba686    clock tree    -0.513    -5.07      +0.050 --       --      3.91 mm2 / --          031
60  mac_quad     2963f04    sign-off      +0.166    0          +0.072 --       0       207,072 um2 / 26,883   031
61  chol         ee83a24    global route  -4.090    --         --     0        --      -- / --                032
62  chol         5355aa9    global route  -1.614    -458.9     +0.046 0        --      -- / --                032
63  chol         f5ae0af    global route  --        --         --     --       --      -- / --                032
64  chol         4da19fe    setup repair  -2.651    -306.0     +0.050 0        --      4.07 mm2 / --          032
65  chol         47407b5    bench         --        --         --     --       --      -- / 54,293            032
66  chol         3a84cfe    bench         --        --         --     --       --      -- / 54,293            032
67  chol         scratch    placed        -3.342    -1,896.2   --     --       --      -- / --                032
68  chol         scratch    placed        -1.850    -886.6     --     --       --      -- / --                032
69  chol         e5f5256    detail route  -1.373    -204.3     +0.052 0        182,185 -- / 100,096           033
70  chol         4152b2a    detail route  -1.319    -276.0     +0.051 0        10      -- / --                033
71  chol         scratch    sign-off      -2.627    -1,179     +0.040 --       10      4.01 mm2 / 72,365      033
72  chol         scratch    placed        -5.420    -3,270.5   --     --       --      3.71 mm2 / --          033
73  chol         scratch    detail route  --        --         --     0        106,363 -- / --                033
74  chol         scratch    clock tree    --        --         --     --       --      -- / --                033
75  chol         scratch    clock tree    --        --         --     --       --      -- / --                033
76  mac_quad     cc74bbf    sign-off      +0.166    0          +0.072 --       0       207,072 um2 / 26,883   033
77  chol         cc74bbf    clock tree    --        --         --     --       --      -- / --                033
78  chol         41e27a7    detail route  -1.319    -157.6     +0.050 0        154     -- / --                034
79  chol         scratch    detail route  -1.360    -170.1     +0.050 0        118,534 -- / --                034
81  chol         scratch    antenna round --        --         --     --       52,244  -- / --                034
82  chol         scratch    antenna round --        --         --     --       31,615  -- / --                034
83  chol         scratch    ECO           -2.627    --         --     --       --      -- / --                034
80  chol         scratch    sign-off      -2.698    -782       -0.004 --       295     3.93 mm2 / 72,700      035
84  chol         scratch    detail route  --        --         --     0        35,467  -- / --                035
85  chol         c306bc5    detail route  -1.319    -157.6     +0.050 0        317     -- / --                035
86  chol         scratch    ECO           -1.160    -105.4     +0.006 --       --      -- / --                035
87  chol         scratch    antenna round -1.160    -105.4     --     --       --      -- / --                035
88  chol         7037749    synthesis     --        --         --     --       --      -- / 54,263            035
89  mac_quad     3c7439f    ECO           +0.166    0          +0.074 0        0       207,070 um2 / 26,883   036
89  chol         28a3979    clock tree    -0.649    -39.4      --     --       --      -- / 54,213            036
90  chol         29c6471    bench         --        --         --     --       --      -- / --                036
91  chol         28a3979    bench         --        --         --     --       --      -- / --                036
92  mac_quad     28a3979    sign-off      +0.166    0          +0.072 --       0       207,070 um2 / 26,883   036
93  chol         28a3979    setup repair  -5.927    -1,472.4   +0.047 0        --      4.02 mm2 / --          037
94  chol         28a3979    global route  -1.407    --         --     61,530   --      -- / --                037
95  chol         0764bcb    placed        -0.281    -0.973     --     --       --      3.73 mm2 / 58,115      037
96  chol         0764bcb    bench         --        --         --     --       --      -- / --                037
97  chol         0764bcb    clock tree    -0.416    -0.843     +0.048 --       --      3.92 mm2 / --          037
98  chol         dab9dcc    global route  --        --         --     148      --      -- / --                038
99  chol         4a588ce*   global route  -3.945    -707.8     -0.001 0        --      3.96 mm2 / --          038
100 chol         scratch    detail route  -0.373    -9.181     +0.052 0        1,040   3.99 mm2 / --          038
101 chol         scratch    detail route  --        --         --     --       595     -- / --                039
102 chol         scratch    sign-off      -1.654    -300.8     +0.035 --       595     3.99 mm2 / 71,632      039
103 chol         8486f99    antenna round --        --         --     --       --      -- / --                039
104 mac_quad     8486f99    sign-off      +0.166    0          +0.072 --       0       207,070 um2 / 26,883   039
105 mac_quad     1e5b5fa    sign-off      +0.166    0          +0.072 --       0       207,070 um2 / 26,883   039
=== ============ ========== ============= ========= ========== ====== ======== ======= ====================== =========

Area is the cell area after scan replacement (mac_quad) or the design area with macros (chol);
cells are placed cells without taps. A commit with a star ran with a settings change that was not
committed as run; its record says which.
