# Scan chains of release 1.2

# A chain inverts when it holds an odd number of scan flip-flops, which have an inverted output only
chain  clock     flops  inverting
0      clk_core  736    no
1      clk_core  736    no
2      clk_core  736    no
3      clk_core  737    yes
4      clk_core  736    no
5      clk_core  737    yes
6      clk_core  737    yes
7      clk_fab   194    no
