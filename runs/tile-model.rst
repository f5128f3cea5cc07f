Tile timing model against flat timing
=====================================

The top times each tile through the tile's Liberty view, and sign-off does the same. In top-11
the view passed the path that flat timing failed by 34.9 ps, from the band's configuration
register ``u_band.u_timer.r2_track[14]`` into tile 15's fill register: +34.0 ps through the view,
-34.9 ps flat. A top that is signed off against an optimistic model is not signed off, so we
took the two analyses apart term by term on top-11, fixed the view's generation, and rebuilt
the top with the new view (top-13). The tables below come from
``scripts/tile_model_terms.py`` (``make tile-model-terms``), which times the ten worst paths into
and out of the tiles flat (``sta`` on both levels' netlists and the sign-off parasitics) and
again through the view, and splits the difference into launch clock, the top's data and wire,
the tile's side (its data, its clock and the check, or the view's arc), capture clock and
pessimism removal.

Cause
-----

On the failing path every top-level term agreed within 1 ps, and the whole 68.9 ps sat on the
tile's side: flat timing gave the tile's data 250.9 ps and its capture clock 254.5 ps with a
setup of 19.0 ps, an arc of +15.4 ps, where the view's arc was -52.5 ps. Timing the tile alone
at the same slews split it up:

=====================================================================  ============
term                                                                   ps
=====================================================================  ============
view at an ideal input slew                                            -52.5
input slew of 168 ps at the pin (a long last wire in the band), the    +53.1
three hold buffers slow down
clock slew of 46 ps at the tile's clock pin, the tile's tree is later  -10.9
OCV derates (5%), which ``write_timing_model`` leaves out              +25.5
rest                                                                   +0.2
flat arc                                                               +15.4
=====================================================================  ============

The output arcs had two faults of their own. ``write_timing_model`` adds its table's load to an
arrival that already holds the SDC's 10 fF at every output, so each clock-to-output arc was
about 28 ps slow at the slow corner, found when the top's own view was compared with its
sign-off. That made setup out of the tiles pessimistic and hold optimistic. And one Liberty arc
serves both the late and the early path, so the early delay came from the latest path to the
output: hold out of the tiles was 28.9 ps optimistic at the slow corner and 14.7 ps at the fast.

The tile's hold budget at its inputs was the other candidate. The top delivers the
configuration inputs of tile 1, next to the band, between -10.1 and +16.8 ps of the tile's mean
clock arrival at the fast corner (top-11), so the budget of 0 at the mean arrival is what the
top gives, and the hold buffers that the tile adds for its late configuration clock are needed
in the tiles next to the band. It stays as it was.

Fix
---

``flow/tile/7_views.tcl`` now writes the model without the SDC's output loads, at clock slews of
10, 40 and 80 ps, and turns the output arcs into tables over clock slew and load. It measures
every input's setup and hold arc again from the pin's worst slack in the tile's own session
with the SDC's derates, at data slews of 5 to 320 ps and the same clock slews, and adds 3 ps
to every arc for the interpolation. The top's SDC takes the tile's arcs early at 0.88: the
earliest path to any tile output is at least 0.926 of the latest at each corner and clock
slew (``scan_out[0]`` at the slow corner), and 0.95 x 0.926 = 0.88. The specification,
"Timing model of the tile", says which margin the view keeps and why.

With the view right, the top's own repair saw the configuration broadcast to the far tiles
and sped it up in the band at global route: on the path of top-11 the band's data and wire
went from 643.8 to 567.5 ps, and its flat slack from -34.9 to +41.1 ps, with no change to the
tile or to the configuration group's clock. The worst tile-edge setup path flat is now
``u_band.u_timer.r2_track[7]`` into tile 15 at +8.6 ps.

Before and after
----------------

Before is top-11 with its own view and constraints; after is top-13, the top rebuilt with the new
view (flat slack there is the layout's own, since the top changed). "view less flat" is positive
where the view is optimistic. Both come from ``sta`` on the final netlists of both levels with the
flow's extraction, which equals sign-off's at every corner but for the date line.

Worst slack through the tiles' pins, before (top-11):

=====  ======  =====  =========  ======  ======  ==============
mode   corner  check  direction  flat    view    view less flat
=====  ======  =====  =========  ======  ======  ==============
func   SS      setup  in         -34.9   34.0    68.9          
func   SS      setup  out        27.8    9.1     -18.6         
func   SS      hold   in         121.9   141.9   20.0          
func   SS      hold   out        45.4    74.2    28.9          
func   FF      setup  in         369.8   415.1   45.3          
func   FF      setup  out        343.3   335.4   -7.9          
func   FF      hold   in         23.9    33.2    9.3           
func   FF      hold   out        32.2    46.9    14.7          
shift  SS      setup  in         5333.9  5390.1  56.2          
shift  SS      setup  out        9027.8  9009.1  -18.6         
shift  SS      hold   in         121.9   141.9   20.0          
shift  SS      hold   out        45.4    74.2    28.9          
shift  FF      setup  in         5605.1  5656.0  50.9          
shift  FF      setup  out        9343.3  9335.4  -7.9          
shift  FF      hold   in         23.9    33.2    9.3           
shift  FF      hold   out        32.2    46.9    14.7          
=====  ======  =====  =========  ======  ======  ==============

Worst slack through the tiles' pins, after (top-13):

=====  ======  =====  =========  ======  ======  ==============
mode   corner  check  direction  flat    view    view less flat
=====  ======  =====  =========  ======  ======  ==============
func   SS      setup  in         8.6     7.2     -1.4          
func   SS      setup  out        11.5    12.1    0.6           
func   SS      hold   in         134.3   132.0   -2.3          
func   SS      hold   out        53.8    44.4    -9.4          
func   FF      setup  in         392.3   390.3   -2.0          
func   FF      setup  out        335.3   336.0   0.7           
func   FF      hold   in         36.0    31.0    -5.1          
func   FF      hold   out        42.0    35.0    -7.0          
shift  SS      setup  in         5308.6  5317.8  9.2           
shift  SS      setup  out        9011.5  9012.1  0.6           
shift  SS      hold   in         134.3   132.0   -2.3          
shift  SS      hold   out        53.8    44.4    -9.4          
shift  FF      setup  in         5584.7  5609.2  24.5          
shift  FF      setup  out        9335.3  9336.0  0.7           
shift  FF      hold   in         36.0    31.0    -5.1          
shift  FF      hold   out        42.0    35.0    -7.0          
=====  ======  =====  =========  ======  ======  ==============

func SS, setup, paths into the tiles, before (top-11): slack, pin slew and each term's share of view less flat (ps)

===================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                                 flat   view   view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
===================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========
u_band.u_timer.r2_track[14] to g_tile[15].u_tile/u_config.fill_r2_track[14]          -34.9  34.0   68.9            168.7     0.0           0.1                67.9       0.9            0.0                0.0        
u_band.u_timer.r2_jet[15] to g_tile[15].u_tile/u_config.fill_r2_jet[15]              -8.5   45.9   54.4            112.2     0.0           0.1                53.4       0.9            0.0                0.0        
u_band.u_timer.r2_track[13] to g_tile[15].u_tile/u_config.fill_r2_track[13]          -3.8   55.7   59.5            128.3     0.0           0.2                58.4       0.9            0.0                0.0        
u_band.u_timer.r2_veto[12] to g_tile[15].u_tile/u_config.fill_r2_veto[12]            16.8   85.0   68.2            197.0     0.0           0.1                67.2       0.9            0.0                0.0        
u_band.u_timer.r2_track[1] to g_tile[15].u_tile/u_config.fill_r2_track[1]            35.8   96.6   60.8            139.0     0.0           0.4                59.5       0.9            0.0                0.0        
u_band.u_timer.r2_track[15] to g_tile[15].u_tile/u_config.fill_r2_track[15]          36.4   79.3   42.9            80.2      0.0           0.1                41.9       0.9            0.0                0.0        
u_band.u_timer.r2_jet[15] to g_tile[14].u_tile/u_config.fill_r2_jet[15]              39.2   79.0   39.8            70.9      0.0           0.1                38.8       0.9            0.0                0.0        
u_band.u_timer.r2_jet[12] to g_tile[15].u_tile/u_config.fill_r2_jet[12]              41.6   90.3   48.7            100.1     0.0           0.5                47.4       0.9            0.0                0.0        
u_band.u_timer.r2_track[14] to g_tile[14].u_tile/u_config.fill_r2_track[14]          43.4   87.0   43.6            84.9      0.0           0.1                42.6       0.9            0.0                0.0        
u_band.u_timer.threshold_jet[6] to g_tile[15].u_tile/u_config.fill_threshold_jet[6]  49.2   114.5  65.3            166.4     0.0           0.1                64.3       0.9            0.0                0.0        
===================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========

func SS, setup, paths into the tiles, after (top-13): slack, pin slew and each term's share of view less flat (ps)

=====================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                                   flat  view  view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
=====================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
u_band.u_timer.r2_track[7] to g_tile[15].u_tile/u_config.fill_r2_track[7]              8.6   7.2   -1.4            116.9     0.0           0.4                -2.7       0.9            0.0                0.0        
u_band.u_timer.r2_jet[15] to g_tile[15].u_tile/u_config.fill_r2_jet[15]                17.8  16.9  -0.8            161.2     0.0           0.1                -1.8       0.9            0.0                0.0        
u_band.u_timer.r2_track[9] to g_tile[15].u_tile/u_config.fill_r2_track[9]              26.1  24.7  -1.4            134.6     0.0           0.1                -2.5       0.9            0.0                0.0        
u_band.u_timer.r2_track[15] to g_tile[15].u_tile/u_config.fill_r2_track[15]            26.8  26.0  -0.8            168.6     0.0           0.1                -1.8       0.9            0.0                0.0        
u_band.u_timer.threshold_jet[12] to g_tile[15].u_tile/u_config.fill_threshold_jet[12]  29.0  27.9  -1.1            154.5     0.0           0.1                -2.1       0.9            0.0                0.0        
u_band.u_timer.r2_jet[1] to g_tile[15].u_tile/u_config.fill_r2_jet[1]                  31.3  29.7  -1.6            136.4     0.0           0.5                -3.0       0.9            0.0                0.0        
u_band.u_timer.r2_track[1] to g_tile[15].u_tile/u_config.fill_r2_track[1]              34.3  32.9  -1.5            129.7     0.0           0.4                -2.7       0.9            0.0                0.0        
u_band.u_timer.r2_jet[9] to g_tile[15].u_tile/u_config.fill_r2_jet[9]                  38.1  36.6  -1.5            118.0     0.0           0.5                -2.8       0.9            0.0                0.0        
u_band.u_timer.r2_jet[12] to g_tile[15].u_tile/u_config.fill_r2_jet[12]                39.1  37.6  -1.5            99.3      0.0           0.4                -2.7       0.9            0.0                0.0        
u_band.u_timer.r2_track[14] to g_tile[15].u_tile/u_config.fill_r2_track[14]            41.1  40.4  -0.8            166.2     0.0           0.1                -1.7       0.9            0.0                0.0        
=====================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========

func SS, setup, paths out of the tiles, before (top-11): slack, pin slew and each term's share of view less flat (ps)

=================================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                                               flat   view   view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
=================================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========
g_tile[14].u_tile/g_object[0].g_slot[1].u_pair.r2_s3[13] to u_band.u_ingress.g_ob_in[1].data[10]   27.8   9.1    -18.6           72.6      0.4           1.2                -20.3      0.0            0.0                0.0        
g_tile[15].u_tile/u_decision.g_slot[0].eta[7] to u_band.u_claim.g_in[2].r2[8]                      27.9   14.3   -13.7           64.2      0.3           1.1                -15.1      0.0            0.0                0.0        
g_tile[15].u_tile/u_fill.g_lane[3].word[9] to u_band.u_result.tile_count[1][18]                    28.3   9.2    -19.1           65.2      0.3           0.8                -20.3      0.0            0.0                0.0        
g_tile[15].u_tile/g_object[0].g_slot[1].u_pair.r2_s3[13] to u_band.u_claim.g_group_reg[3].key[18]  57.5   42.1   -15.4           53.3      0.3           1.0                -16.8      0.0            0.0                0.0        
g_tile[14].u_tile/g_cluster[0].u_state.jet_sum[13] to u_band.u_ingress.g_cl_out[3].data[11]        71.7   53.4   -18.4           73.2      0.4           1.0                -19.7      0.0            0.0                0.0        
g_tile[14].u_tile/u_decision.g_slot[0].eta[7] to u_band.u_ingress.tile_ob_valid[0]                 127.9  110.7  -17.3           74.0      0.4           0.9                -18.6      0.0            0.0                0.0        
g_tile[14].u_tile/u_fill.g_lane[3].word[9] to u_band.u_ingress.room[1][40]                         158.4  140.6  -17.9           71.3      0.4           0.9                -19.2      0.0            0.0                0.0        
g_tile[13].u_tile/g_object[0].g_slot[1].u_pair.r2_s3[13] to u_band.u_ingress.g_cl_out[2].data[8]   182.9  164.2  -18.7           74.5      0.4           1.2                -20.3      0.0            0.0                0.0        
g_tile[15].u_tile/g_cluster[0].u_state.jet_sum[13] to u_band.u_claim.g_group_reg[2].key[14]        211.0  196.1  -14.9           46.9      0.3           0.8                -16.1      0.0            0.0                0.0        
g_tile[12].u_tile/u_decision.word_data[63] to u_band.u_result.column_word[0][63]                   233.2  220.8  -12.4           79.5      0.4           1.7                -14.5      0.0            0.0                0.0        
=================================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========

func SS, setup, paths out of the tiles, after (top-13): slack, pin slew and each term's share of view less flat (ps)

=================================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                                               flat   view   view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
=================================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========
g_tile[14].u_tile/g_object[0].g_slot[1].u_pair.r2_s3[13] to u_band.u_ingress.g_ob_out[1].data[7]   11.5   12.1   0.6             69.9      0.4           1.2                -1.0       0.0            0.0                0.0        
g_tile[15].u_tile/u_fill.g_lane[3].word[9] to u_band.u_result.tile_count[0][5]                     17.7   18.1   0.4             63.7      0.4           0.9                -0.9       0.0            0.0                0.0        
g_tile[15].u_tile/u_decision.g_slot[0].eta[7] to u_band.u_claim.g_in[6].r2[16]                     35.8   36.0   0.2             78.8      0.4           1.0                -1.1       0.0            0.0                0.0        
g_tile[15].u_tile/g_cluster[0].u_state.jet_sum[13] to u_band.u_ingress.g_ob_out[1].data[32]        43.8   44.1   0.3             61.0      0.4           0.8                -0.9       0.0            0.0                0.0        
g_tile[15].u_tile/g_object[0].g_slot[1].u_pair.r2_s3[13] to u_band.u_result.res_data[51]           57.7   58.4   0.7             50.8      0.4           1.1                -0.8       0.0            0.0                0.0        
g_tile[14].u_tile/u_fill.g_lane[3].word[9] to u_band.u_ingress.g_cl_middle[2].data[42]             99.5   100.0  0.4             61.3      0.4           0.9                -0.8       0.0            0.0                0.0        
g_tile[14].u_tile/g_cluster[0].u_state.jet_sum[13] to u_band.u_ingress.g_cl_out[3].data[42]        101.8  102.2  0.4             69.3      0.4           0.9                -0.9       0.0            0.0                0.0        
g_tile[14].u_tile/u_decision.g_slot[0].eta[7] to u_band.u_ingress.g_cl_out[2].data[31]             139.9  140.1  0.3             62.6      0.4           0.8                -1.0       0.0            0.0                0.0        
g_tile[13].u_tile/g_object[0].g_slot[1].u_pair.r2_s3[13] to u_band.u_ingress.g_cl_out[2].data[14]  175.4  176.2  0.8             67.7      0.3           1.3                -0.9       0.0            0.0                0.0        
g_tile[12].u_tile/u_decision.word_data[54] to u_band.u_result.column_word[0][54]                   237.3  238.1  0.8             88.4      0.3           2.0                -1.6       0.0            0.0                0.0        
=================================================================================================  =====  =====  ==============  ========  ============  =================  =========  =============  =================  ===========

func FF, hold, paths into the tiles, before (top-11): slack, pin slew and each term's share of view less flat (ps)

=======================================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                                                     flat  view  view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
=======================================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
u_band.u_timer.dead_mask[14] to g_tile[1].u_tile/u_config.fill_dead_mask[2]                              23.9  36.3  12.4            26.6      0.0           0.2                11.8       0.5            0.0                0.0        
u_band.u_timer.r2_track[4] to g_tile[1].u_tile/u_config.fill_r2_track[4]                                 27.0  36.7  9.7             32.2      0.0           0.1                9.2        0.5            0.0                0.0        
u_band.u_timer.dead_mask[15] to g_tile[1].u_tile/u_config.fill_dead_mask[3]                              27.5  40.4  13.0            25.4      0.0           0.2                12.3       0.5            0.0                0.0        
u_band.u_timer.r2_track[10] to g_tile[1].u_tile/u_config.fill_r2_track[10]                               30.1  33.3  3.2             54.3      0.0           0.1                2.7        0.5            0.0                0.0        
u_band.u_timer.dead_mask[17] to g_tile[1].u_tile/u_config.fill_dead_mask[5]                              30.3  43.2  12.9            26.2      0.0           0.2                12.2       0.5            0.0                0.0        
u_band.u_timer.dead_mask[18] to g_tile[1].u_tile/u_config.fill_dead_mask[6]                              30.4  44.0  13.5            24.6      0.0           0.2                12.9       0.5            0.0                0.0        
u_band.u_ingress.g_ob_out[0].data[7] to g_tile[2].u_tile/g_object[0].g_slot[2].u_pair.object_eta_s1[7]   31.1  40.5  9.4             28.1      0.0           0.0                9.0        0.5            0.0                0.0        
u_band.u_ingress.tile_cl_valid[15] to g_tile[3].u_tile/u_fill.cluster_valid[3]                           32.2  46.1  13.9            22.0      0.0           0.2                13.3       0.3            0.0                0.0        
u_band.u_timer.dead_mask[21] to g_tile[1].u_tile/u_config.fill_dead_mask[9]                              32.5  44.4  12.0            29.0      0.0           0.1                11.4       0.5            0.0                0.0        
u_band.u_ingress.g_ob_out[0].data[18] to g_tile[2].u_tile/g_object[0].g_slot[2].u_pair.object_phi_s1[7]  32.9  41.7  8.8             30.5      0.0           -0.1               8.4        0.5            0.0                0.0        
=======================================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========

func FF, hold, paths into the tiles, after (top-13): slack, pin slew and each term's share of view less flat (ps)

=======================================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                                                     flat  view  view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
=======================================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
u_band.u_timer.dead_mask[14] to g_tile[1].u_tile/u_config.fill_dead_mask[2]                              36.0  33.2  -2.8            31.1      0.0           0.2                -3.4       0.4            0.0                0.0        
u_band.u_timer.dead_mask[18] to g_tile[1].u_tile/u_config.fill_dead_mask[6]                              39.3  36.7  -2.6            24.6      0.0           0.2                -3.2       0.4            0.0                0.0        
u_band.u_ingress.g_ob_out[0].data[20] to g_tile[2].u_tile/g_object[0].g_slot[2].u_pair.object_phi_s1[9]  39.9  36.8  -3.1            32.0      0.0           -0.1               -3.5       0.5            0.0                0.0        
u_band.u_timer.dead_mask[15] to g_tile[1].u_tile/u_config.fill_dead_mask[3]                              41.1  38.3  -2.7            28.6      0.0           0.2                -3.4       0.4            0.0                0.0        
u_band.u_timer.r2_track[11] to g_tile[1].u_tile/u_config.fill_r2_track[11]                               41.8  39.2  -2.6            50.1      0.0           0.1                -3.1       0.4            0.0                0.0        
u_band.u_ingress.tile_cl_valid[15] to g_tile[3].u_tile/u_fill.cluster_valid[3]                           42.1  39.3  -2.8            26.7      0.0           0.3                -3.3       0.3            0.0                0.0        
u_band.u_ingress.g_ob_out[0].data[20] to g_tile[2].u_tile/g_object[0].g_slot[0].u_pair.object_phi_s1[9]  42.1  36.8  -5.3            32.0      0.0           -0.1               -5.7       0.5            0.0                0.0        
u_band.u_timer.dead_mask[17] to g_tile[1].u_tile/u_config.fill_dead_mask[5]                              42.7  40.0  -2.6            25.2      0.0           0.2                -3.3       0.4            0.0                0.0        
u_band.u_ingress.g_cl_out[3].data[12] to g_tile[2].u_tile/u_fill.g_lane[3].word[12]                      42.9  40.0  -2.9            20.2      0.0           0.1                -3.5       0.5            0.0                0.0        
u_band.u_timer.dead_mask[21] to g_tile[1].u_tile/u_config.fill_dead_mask[9]                              43.0  40.3  -2.7            29.2      0.0           0.1                -3.3       0.4            0.0                0.0        
=======================================================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========

func FF, hold, paths out of the tiles, before (top-11): slack, pin slew and each term's share of view less flat (ps)

========================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                      flat  view  view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
========================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
g_tile[0].u_tile/u_claim.claim_r2[10] to u_band.u_claim.g_in[0].r2[10]    32.2  46.9  14.7            18.0      0.4           -2.1               16.4       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[16] to u_band.u_claim.g_in[0].r2[16]    33.9  48.8  14.9            20.0      0.4           -2.5               17.0       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[0] to u_band.u_claim.g_in[0].r2[0]      34.1  48.5  14.4            18.7      0.4           -1.0               15.1       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[2] to u_band.u_claim.g_in[0].r2[2]      34.3  49.0  14.6            20.4      0.4           -1.3               15.6       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[6] to u_band.u_claim.g_in[0].r2[6]      34.8  49.1  14.4            20.6      0.4           -1.5               15.5       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[3] to u_band.u_claim.g_in[0].r2[3]      34.9  49.3  14.4            15.4      0.4           -0.5               14.5       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[11] to u_band.u_claim.g_in[0].r2[11]    34.9  49.1  14.2            16.7      0.4           -1.2               15.0       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[13] to u_band.u_claim.g_in[0].r2[13]    35.0  49.9  14.9            15.2      0.4           -1.0               15.5       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_slot[1] to u_band.u_claim.g_in[0].slot[1]  35.5  50.3  14.8            11.8      0.4           -0.3               14.7       0.0            0.0                0.0        
g_tile[0].u_tile/u_claim.claim_r2[8] to u_band.u_claim.g_in[0].r2[8]      35.9  50.9  15.0            15.8      0.4           -0.9               15.6       0.0            0.0                0.0        
========================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========

func FF, hold, paths out of the tiles, after (top-13): slack, pin slew and each term's share of view less flat (ps)

======================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
path                                                                    flat  view  view less flat  pin slew  launch clock  top data and wire  tile side  capture clock  pessimism removal  uncertainty
======================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========
g_tile[2].u_tile/u_decision.cand_mask[1] to u_band.u_result.mask[13]    42.0  35.0  -7.0            14.6      0.6           -0.6               -6.9       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[2] to u_band.u_claim.g_in[1].r2[2]    42.1  35.1  -7.1            17.4      0.5           -1.0               -6.5       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[0] to u_band.u_claim.g_in[1].r2[0]    42.8  35.4  -7.4            15.8      0.5           -0.9               -7.0       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[10] to u_band.u_claim.g_in[1].r2[10]  43.1  35.5  -7.6            18.4      0.5           -2.1               -5.9       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[16] to u_band.u_claim.g_in[1].r2[16]  43.6  36.1  -7.5            19.9      0.5           -2.3               -5.6       0.0            0.0                0.0        
g_tile[2].u_tile/u_claim.claim_r2[9] to u_band.u_claim.g_in[2].r2[9]    43.8  36.2  -7.5            31.4      0.6           -0.8               -7.3       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[11] to u_band.u_claim.g_in[1].r2[11]  43.8  36.1  -7.7            16.8      0.5           -1.2               -6.9       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[6] to u_band.u_claim.g_in[1].r2[6]    44.3  37.1  -7.2            20.8      0.5           -1.5               -6.1       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[12] to u_band.u_claim.g_in[1].r2[12]  44.3  37.4  -6.9            11.9      0.5           -0.3               -7.0       0.0            0.0                0.0        
g_tile[1].u_tile/u_claim.claim_r2[13] to u_band.u_claim.g_in[1].r2[13]  44.7  37.6  -7.1            16.4      0.5           -1.1               -6.5       0.0            0.0                0.0        
======================================================================  ====  ====  ==============  ========  ============  =================  =========  =============  =================  ===========

What is left
------------

In functional mode the view is now within 1 ps of flat timing on the worst setup paths into
the tiles and pessimistic by 1.4 to 3 ps, the margin less the interpolation. Setup out of the
tiles is 0.6 ps optimistic at both corners, inside the margin that the specification allows.
Hold is pessimistic, into the tiles by 2 to 5 ps and out of them by 7 to 9 ps, the price of
the early derate of 0.88.

The view is written in functional mode, because sign-off takes one view a corner. In scan
shift the top therefore times the scan inputs with functional arcs, and the view is 9.2 ps
(slow) and 24.5 ps (fast) optimistic on the worst setup path into a tile, from a scan input,
which has more than 5.3 ns of slack. Flat timing covers that mode in full. A view whose arcs
are the worse of the two modes would close the gap; it has not been written or run.

The tile's layout and its sign-off are unchanged by all this (tile-6, and tile-7 on the
outline goal). The term-by-term tables were run on both levels' final netlists with the flow's
extraction, not on sign-off's files, which agree with it.
