..
   ===========================================================================
   runs.rst : table of the flow runs of xlat_slice
   ===========================================================================

====================
xlat_slice Flow Runs
====================

Each run that decided something is listed below, with its record. Timing is
at SS with the aged derates and 27 ps of uncertainty, on placement-estimated
parasitics and ideal clocks. Setup is in the ``func`` mode (run 2 mixed in
paths from the test inputs); hold is in the flow's own mode, with the test
inputs free. The RTL column names
the commit whose RTL was synthesized; a working tree between two commits is
named by both. Run 9's last row is the full sign-off run on its routed
layout, with setup at SS and hold at the worst corner (FF), both on
extracted parasitics; its DRC count is the markers beyond the rules that
stock blocks break, in the 94 windows that the deck ran on. Run 10's
clock tree row gives setup after repair, and its ECO row the final reading
on extracted parasitics, with hold at FF.

.. table:: Runs

   ===  ==================  ============  ========  ========  =========  =========  ===  ====================  =======================
   Run  RTL                 Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC  Cells                 Record
   ===  ==================  ============  ========  ========  =========  =========  ===  ====================  =======================
   1    584cfe8 to f015a66  synthesis     --        --        --         --         --   115,773 (22,174 um2)  01_first_synthesis.rst
   2    584cfe8 to f015a66  placement     -558.7    -808.8    -12.5      not kept   --   147,567, 60.0% util.  02_first_placement.rst
   3    f015a66 to b6a9b01  placement     -345.7    -505.2    +1.7       GPL 0.167  --   150,780, 60.6% util.  03_second_placement.rst
   4    b6a9b01 to 9f89c2a  placement     -607.9    -404.4    -7.2       GPL 0.194  --   151,647, 60.4% util.  04_third_placement.rst
   5    as run 4            global route  --        --        --         788 edges  --   as run 4              05_trial_route.rst
   6    2681654             placement     -785.5    -542.3    -15.5      --         --   163,074, 61.8% util.  06_fourth_placement.rst
   7    2681654             clock tree    -828.1    -952.1    +9.8       stopped    --   as run 6 plus tree    07_trial_back_end.rst
   8    ab6dc47 (freeze)    placement     -276.4    -191.3    -17.5      --         --   129,195, 59.4% util.  08_frozen_rtl.rst
   8    ab6dc47 (freeze)    clock tree    -223.9    -382.5    +9.3       --         --   as placed plus tree   08_frozen_rtl.rst
   8    ab6dc47 (freeze)    global route  --        --        --         1,200      --   as the tree           08_frozen_rtl.rst
   8    ab6dc47 (freeze)    detail route  --        --        --         --         --   stopped: root pins    08_frozen_rtl.rst
   9    37b2370             placement     -278.4    -103.8    -27.8      0 (trial)  --   123,602, 58.1% util.  09_upright_root.rst
   9    37b2370             clock tree    -149.5    -93.0     +9.8       --         --   as placed plus tree   09_upright_root.rst
   9    37b2370             global route  -206.5    -160.7    -30.7      85         --   as the tree           09_upright_root.rst
   9    37b2370             sign-off      -233.6    -114.5    -35.8      --         1    routed, fill          09_upright_root.rst
   10   6bd3e6d             placement     -78.2     -7.1      --         1 (trial)  --   117,839, 56.4% util.  10_closure.rst
   10   6bd3e6d             clock tree    -46.6     --        +14.7      --         --   as placed plus tree   10_closure.rst
   10   6bd3e6d             global route  -231.4    -197.6    -92.4      0          --   as the tree           10_closure.rst
   10   6bd3e6d             detail route  --        --        --         --         0    as the tree           10_closure.rst
   10   6bd3e6d             ECO, finish   -89.9     -0.3      -113.7     --         --   4,027 cells to SLVT   10_closure.rst
   11   6bd3e6d             global route  -231.4    -197.6    -92.4      0          --   as run 10             11_repeat.rst
   11   6bd3e6d             global route  -241.8    -218.7    -21.2      0          --   clones by distance    11_repeat.rst
   12   6bd3e6d             global route  -241.8    -218.7    +10.0      0          --   118 hold buffers      12_signoff.rst
   12   6bd3e6d             detail route  --        --        --         --         0    as global route       12_signoff.rst
   12   6bd3e6d             ECO, finish   -81.6     -0.4      +0.3       --         --   4,600 cells to SLVT   12_signoff.rst
   12   6bd3e6d             sign-off      -81.6     -0.4      +0.3       --         1    routed, fill          12_signoff.rst
   13   11a9b59             placement     -81.0     -3.4      --         --         --   117,129, 56.2% util.  13_kept_copies.rst
   13   11a9b59             clock tree    -22.3     -0.2      +14.7      --         --   as placed plus tree   13_kept_copies.rst
   13   11a9b59             global route  -87.1     -2.3      +10.3      0          --   slew, setup repair    13_kept_copies.rst
   13   11a9b59             detail route  --        --        --         --         0    as global route       13_kept_copies.rst
   13   11a9b59             ECO, finish   -45.3     -0.25     +4.4       --         --   1,456 cells to SLVT   13_kept_copies.rst
   13   11a9b59             sign-off      -45.3     -0.25     +4.4       --         0    routed, fill          13_kept_copies.rst
   14   73d04fa             placement     -119.2    -6.8      --         --         --   117,267, 56.2% util.  14_late_coarse.rst
   14   73d04fa             clock tree    -69.0     -0.7      +15.0      --         --   as placed plus tree   14_late_coarse.rst
   14   73d04fa             global route  -62.4     -1.2      +9.5       0          --   two slew repairs      14_late_coarse.rst
   14   73d04fa             detail route  --        --        --         --         0    as global route       14_late_coarse.rst
   14   73d04fa             ECO, finish   -92.5     -0.71     +5.0       --         --   844 cells to SLVT     14_late_coarse.rst
   14   73d04fa             sign-off      -92.5     -0.71     +5.0       --         1    routed, fill          14_late_coarse.rst
   15   32ec521             placement     -58.7     -1.2      --         --         --   120,227, 57.0% util.  15_walk_copies.rst
   15   32ec521             clock tree    -92.9     -0.3      +14.2      --         --   as placed plus tree   15_walk_copies.rst
   15   32ec521             global route  -141.6    -2.1      +10.0      0          --   three slew repairs    15_walk_copies.rst
   15   32ec521             detail route  --        --        --         --         0    as global route       15_walk_copies.rst
   15   32ec521             ECO, finish   -164.8    -2.39     +0.3       --         --   1,126 cells to SLVT   15_walk_copies.rst
   15   32ec521             sign-off      -164.8    -2.39     +0.3       --         0    routed, fill          15_walk_copies.rst
   16   edbb332             placement     -89.7     -2.0      --         --         --   124,947, 58.1% util.  16_coarse_and_or.rst
   16   edbb332             clock tree    -68.2     -1.2      +14.2      --         --   as placed plus tree   16_coarse_and_or.rst
   16   edbb332             global route  -110.6    -0.8      +10.1      0          --   M6 at full capacity   16_coarse_and_or.rst
   16   edbb332             detail route  --        --        --         --         0    as global route       16_coarse_and_or.rst
   16   edbb332             ECO, finish   -93.3     -0.49     +5.3       --         --   541 cells to SLVT     16_coarse_and_or.rst
   16   edbb332             sign-off      -93.3     -0.49     +5.3       --         2    routed, fill          16_coarse_and_or.rst
   17   edbb332             placement     -89.7     -2.0      --         --         --   124,947, 58.1% util.  17_macro_move.rst
   17   edbb332             clock tree    -68.2     -1.8      +14.8      --         --   as placed plus tree   17_macro_move.rst
   17   edbb332             global route  -124.5    -1.2      +10.0      0          --   scan enable repair    17_macro_move.rst
   17   edbb332             detail route  --        --        --         --         0    as global route       17_macro_move.rst
   17   edbb332             ECO, finish   -122.3    -0.68     +1.3       --         --   608 cells to SLVT     17_macro_move.rst
   17   edbb332             sign-off      -122.3    -0.68     +1.3       --         1    routed, fill          17_macro_move.rst
   18   edbb332             clock tree    -68.2     -0.86     +14.5      --         --   skewed clocks         18_skewed_clocks.rst
   18   edbb332             global route  -69.1     -1.7      +9.9       0          --   605 hold buffers      18_skewed_clocks.rst
   18   edbb332             detail route  --        --        --         --         0    as global route       18_skewed_clocks.rst
   18   edbb332             ECO, finish   -45.1     -0.53     +2.3       --         --   634 cells Vt swapped  18_skewed_clocks.rst
   18   edbb332             sign-off      -45.1     -0.53     +2.3       --         0    routed, fill          18_skewed_clocks.rst
   19   edbb332             clock tree    -68.2     -1.1      +14.4      --         --   timed late chains     19_timed_chains.rst
   19   edbb332             global route  -36.3     -0.49     +10.1      0          --   63 hold buffers       19_timed_chains.rst
   19   edbb332             detail route  --        --        --         --         0    as global route       19_timed_chains.rst
   19   edbb332             ECO, finish   -49.9     -0.20     +0.2       --         --   572 cells Vt swapped  19_timed_chains.rst
   19   edbb332             sign-off      -49.9     -0.20     +0.2       --         2    routed, fill          19_timed_chains.rst
   20   d9f74f5             placement     -90.3     -1.22     --         --         --   124,832, 58.0% util.  20_reuse_flop.rst
   20   d9f74f5             clock tree    -3.3      -0.01     +14.7      --         --   reuse flop            20_reuse_flop.rst
   20   d9f74f5             global route  -33.6     -0.36     +10.2      0          --   6 hold buffers        20_reuse_flop.rst
   20   d9f74f5             detail route  --        --        --         --         0    as global route       20_reuse_flop.rst
   20   d9f74f5             ECO, finish   +0.7      0.0       +2.8       --         --   869 cells Vt swapped  20_reuse_flop.rst
   20   d9f74f5             sign-off      -0.1      -0.0001   +2.8       --         3    routed, fill          20_reuse_flop.rst
   21   b3d5563             placement     -94.5     -7.15     --         --         --   125,365, 58.2% util.  21_fault_mends.rst
   21   b3d5563             clock tree    -233.5    -2.14     --         --         --   trunk rule, 523 nets  21_fault_mends.rst
   21   b3d5563             global route  -103.5    -1.30     +9.6       0          --   2 hold buffers        21_fault_mends.rst
   21   b3d5563             detail route  --        --        --         --         --   stopped, 5,746 left   21_fault_mends.rst
   ===  ==================  ============  ========  ========  =========  =========  ===  ====================  =======================

Global-route rows of runs 9 to 12 give the flow mode, and those of runs 13 to 17 the func mode, as sign-off times it. Cell area of run 1 includes the 7,203 um2 of macros. The placed cell count
includes taps and the buffers of repair. Overflow is the final overflow of
global placement, or the overflowed edges of the trial global route.
