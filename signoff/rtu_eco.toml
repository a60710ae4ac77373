# Madiun-RTU top, release 1.2: sign-off configuration
include = "signoff/rtu.limits.toml"
design = "designs/rtu_eco.json"
# The constraint audit walks the paths of each of the 1,911 ports in turn: 1 h 41 min on this machine in the release
# run of commit 97f5795, where the time-out at a patience of 3 had stopped it after one hour (runs/08_top_routed_eco.rst). A run of the
# top took 3 h 53 min on a slower machine of this kind, most of it in the audit and the DRC deck, so the patience
# doubles from 9 to 18 to leave room for such a machine; a hung tool then takes that much longer to fail.
patience = 18

# The layout whose DEF is judged; CI sets it to the placed stage in the layout's folder (layout/rtu/scan_stitch).
[vars]
layout = "rtu/finish"

[files]
synth = "build/eco/rtu/synth.v"
def = "build/eco/$layout.def"
gds = "build/eco/rtu/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_func.sdc"]

# The shift mode's constraints are the patched copy that make eco-src writes, which times scan_en.
[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/rtu_shift.sdc"]

# Idle scan chains in functional mode, at 10% outside since they carry no data there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# Every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Stack SRAMs
[[macro]]
name = "fakeram_256x64"

# Hardened tile
[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile/rtu_tile.lef"
gds = "build/rtu_tile/finish.gds"
lib = { slow = "build/rtu_tile/rtu_tile_ss.lib", typical = "build/rtu_tile/rtu_tile_tt.lib", fast = "build/rtu_tile/rtu_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps the top's flops for their scan twins and stitches nine chains by location and clock; the RTL ties the top's own scan outputs low and wires the tiles' chains straight through."

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "The core reset is synchronous to clk at the pin and timed by its budget, 410 ps in functional mode and 4 ns in shift; it is registered once for the control flops, and its raw level only closes the port handshakes."

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
reason = "The ring reset is synchronous to ring_clk at the pin and timed by its 4 ns budget; it resets the ring flops directly, so that a byte in the first cycle after release is taken."

# Ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.status_ack"]
reason = "The ring's configuration request and status acknowledge each pass a two-flop rtu_sync into clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.cfg_ack", "u_core_ctrl.refresh", "u_core_ctrl.status_req"]
gated_by = ["ring_rst_n"]
reason = "The core's configuration acknowledge, refresh and status request each pass a two-flop rtu_sync into ring_clk, whose synchronous reset is the ring reset pin."

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_data", "u_core_ctrl.status_data"]
reason = "The configuration and status words are held from before their request rises until the acknowledge returns, and the far side loads them only on its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.status_east_stalls"]
reason = "The east-stall count is sampled under the same condition as the status word and held until the acknowledge returns, and the ring loads it only on its synchronized status request."

# Reserved node bits
[[allow]]
what = "unread_input"
names = [
    "nret0_data[568]", "nret0_data[569]", "nret0_data[570]", "nret0_data[571]", "nret0_data[572]", "nret0_data[573]", "nret0_data[574]", "nret0_data[575]",
    "nret0_data[576]", "nret0_data[577]", "nret0_data[578]", "nret0_data[579]", "nret0_data[580]", "nret0_data[581]", "nret0_data[582]", "nret0_data[583]",
    "nret0_data[584]", "nret0_data[585]", "nret0_data[586]", "nret0_data[587]", "nret0_data[588]", "nret0_data[589]", "nret0_data[590]", "nret0_data[591]",
    "nret0_data[592]", "nret0_data[593]", "nret0_data[594]", "nret0_data[595]", "nret0_data[596]", "nret0_data[597]", "nret0_data[598]", "nret0_data[599]",
    "nret0_data[600]", "nret0_data[601]", "nret0_data[602]", "nret0_data[603]", "nret0_data[604]", "nret0_data[605]", "nret0_data[606]", "nret0_data[607]",
    "nret0_data[608]", "nret0_data[609]", "nret0_data[610]", "nret0_data[611]", "nret0_data[612]", "nret0_data[613]", "nret0_data[614]", "nret0_data[615]",
    "nret0_data[616]", "nret0_data[617]", "nret0_data[618]", "nret0_data[619]", "nret0_data[620]", "nret0_data[621]", "nret0_data[622]", "nret0_data[623]",
    "nret0_data[624]", "nret0_data[625]", "nret0_data[626]", "nret0_data[627]", "nret0_data[628]", "nret0_data[629]", "nret0_data[630]", "nret0_data[631]",
    "nret0_data[632]", "nret0_data[633]", "nret0_data[634]", "nret0_data[635]", "nret0_data[636]", "nret0_data[637]", "nret0_data[638]", "nret0_data[639]",
    "nret0_data[640]", "nret0_data[641]", "nret0_data[642]", "nret0_data[643]", "nret0_data[644]", "nret0_data[645]", "nret0_data[646]", "nret0_data[647]",
    "nret0_data[648]", "nret0_data[649]", "nret0_data[650]", "nret0_data[651]", "nret0_data[652]", "nret0_data[653]", "nret0_data[654]", "nret0_data[655]",
    "nret0_data[656]", "nret0_data[657]", "nret0_data[658]", "nret0_data[659]", "nret0_data[660]", "nret0_data[661]", "nret0_data[662]", "nret0_data[663]",
    "nret0_data[664]", "nret0_data[665]", "nret0_data[666]", "nret0_data[667]", "nret0_data[668]", "nret0_data[669]", "nret0_data[670]", "nret0_data[671]",
    "nret0_data[672]", "nret0_data[673]", "nret0_data[674]", "nret0_data[675]", "nret0_data[676]", "nret0_data[677]", "nret0_data[678]", "nret0_data[679]",
    "nret0_data[680]", "nret0_data[681]", "nret0_data[682]", "nret0_data[683]", "nret0_data[684]", "nret0_data[685]", "nret0_data[686]", "nret0_data[687]",
    "nret0_data[688]", "nret0_data[689]", "nret0_data[690]", "nret0_data[691]", "nret0_data[692]", "nret0_data[693]", "nret0_data[694]", "nret0_data[695]",
    "nret0_data[696]", "nret0_data[697]", "nret0_data[698]", "nret0_data[699]", "nret0_data[700]", "nret0_data[701]", "nret0_data[702]", "nret0_data[703]",
    "nret0_data[704]", "nret0_data[705]", "nret0_data[706]", "nret0_data[707]", "nret0_data[708]", "nret0_data[709]", "nret0_data[710]", "nret0_data[711]",
    "nret0_data[712]", "nret0_data[713]", "nret0_data[714]", "nret0_data[715]", "nret0_data[716]", "nret0_data[717]", "nret0_data[718]", "nret0_data[719]",
    "nret0_data[720]", "nret0_data[721]", "nret0_data[722]", "nret0_data[723]", "nret0_data[724]", "nret0_data[725]", "nret0_data[726]", "nret0_data[727]",
    "nret0_data[728]", "nret0_data[729]", "nret0_data[730]", "nret0_data[731]", "nret0_data[732]", "nret0_data[733]", "nret0_data[734]", "nret0_data[735]",
    "nret0_data[736]", "nret0_data[737]", "nret0_data[738]", "nret0_data[739]", "nret0_data[740]", "nret0_data[741]", "nret0_data[742]", "nret0_data[743]",
    "nret0_data[744]", "nret0_data[745]", "nret0_data[746]", "nret0_data[747]", "nret0_data[748]", "nret0_data[749]", "nret0_data[750]", "nret0_data[751]",
    "nret0_data[752]", "nret0_data[753]", "nret0_data[754]", "nret0_data[755]", "nret0_data[756]", "nret0_data[757]", "nret0_data[758]", "nret0_data[759]",
    "nret0_data[760]", "nret0_data[761]", "nret0_data[762]", "nret0_data[763]", "nret0_data[764]", "nret0_data[765]", "nret0_data[766]", "nret0_data[767]",
    "nret0_data[768]", "nret0_data[769]", "nret0_data[770]", "nret0_data[771]", "nret0_data[772]", "nret0_data[773]", "nret0_data[774]", "nret0_data[775]",
    "nret0_data[776]", "nret0_data[777]", "nret0_data[778]", "nret0_data[779]", "nret0_data[780]", "nret0_data[781]", "nret0_data[782]", "nret0_data[783]",
    "nret0_data[784]", "nret0_data[785]", "nret0_data[786]", "nret0_data[787]", "nret0_data[788]", "nret0_data[789]", "nret0_data[790]", "nret0_data[791]",
    "nret0_data[792]", "nret0_data[793]", "nret0_data[794]", "nret0_data[795]", "nret0_data[796]", "nret0_data[797]", "nret0_data[798]", "nret0_data[799]",
    "nret0_data[800]", "nret0_data[801]", "nret0_data[802]", "nret0_data[803]", "nret0_data[804]", "nret0_data[805]", "nret0_data[806]", "nret0_data[807]",
    "nret0_data[808]", "nret0_data[809]", "nret0_data[810]", "nret0_data[811]", "nret0_data[812]", "nret0_data[813]", "nret0_data[814]", "nret0_data[815]",
    "nret0_data[816]", "nret0_data[817]", "nret0_data[818]", "nret0_data[819]", "nret0_data[820]", "nret0_data[821]", "nret0_data[822]", "nret0_data[823]",
    "nret0_data[824]", "nret0_data[825]", "nret0_data[826]", "nret0_data[827]", "nret0_data[828]", "nret0_data[829]", "nret0_data[830]", "nret0_data[831]",
    "nret0_data[832]", "nret0_data[833]", "nret0_data[834]", "nret0_data[835]", "nret0_data[836]", "nret0_data[837]", "nret0_data[838]", "nret0_data[839]",
    "nret0_data[840]", "nret0_data[841]", "nret0_data[842]", "nret0_data[843]", "nret0_data[844]", "nret0_data[845]", "nret0_data[846]", "nret0_data[847]",
    "nret0_data[848]", "nret0_data[849]", "nret0_data[850]", "nret0_data[851]", "nret0_data[852]", "nret0_data[853]", "nret0_data[854]", "nret0_data[855]",
    "nret0_data[856]", "nret0_data[857]", "nret0_data[858]", "nret0_data[859]", "nret0_data[860]", "nret0_data[861]", "nret0_data[862]", "nret0_data[863]",
    "nret0_data[864]", "nret0_data[865]", "nret0_data[866]", "nret0_data[867]", "nret0_data[868]", "nret0_data[869]", "nret0_data[870]", "nret0_data[871]",
    "nret0_data[872]", "nret0_data[873]", "nret0_data[874]", "nret0_data[875]", "nret0_data[876]", "nret0_data[877]", "nret0_data[878]", "nret0_data[879]",
    "nret0_data[880]", "nret0_data[881]", "nret0_data[882]", "nret0_data[883]", "nret0_data[884]", "nret0_data[885]", "nret0_data[886]", "nret0_data[887]",
    "nret0_data[888]", "nret0_data[889]", "nret0_data[890]", "nret0_data[891]", "nret0_data[892]", "nret0_data[893]", "nret0_data[894]", "nret0_data[895]",
    "nret0_data[896]", "nret0_data[897]", "nret0_data[898]", "nret0_data[899]", "nret0_data[900]", "nret0_data[901]", "nret0_data[902]", "nret0_data[903]",
    "nret0_data[904]", "nret0_data[905]", "nret0_data[906]", "nret0_data[907]", "nret0_data[908]", "nret0_data[909]", "nret0_data[910]", "nret0_data[911]",
    "nret0_data[912]", "nret0_data[913]", "nret0_data[914]", "nret0_data[915]", "nret0_data[916]", "nret0_data[917]", "nret0_data[918]", "nret0_data[919]",
    "nret0_data[920]", "nret0_data[921]", "nret0_data[922]", "nret0_data[923]", "nret0_data[924]", "nret0_data[925]", "nret0_data[926]", "nret0_data[927]",
    "nret0_data[928]", "nret0_data[929]", "nret0_data[930]", "nret0_data[931]", "nret0_data[932]", "nret0_data[933]", "nret0_data[934]", "nret0_data[935]",
    "nret0_data[936]", "nret0_data[937]", "nret0_data[938]", "nret0_data[939]", "nret0_data[940]", "nret0_data[941]", "nret0_data[942]", "nret0_data[943]",
    "nret0_data[944]", "nret0_data[945]", "nret0_data[946]", "nret0_data[947]", "nret0_data[948]", "nret0_data[949]", "nret0_data[950]", "nret0_data[951]",
    "nret0_data[952]", "nret0_data[953]", "nret0_data[954]", "nret0_data[955]", "nret0_data[956]", "nret0_data[957]", "nret0_data[958]", "nret0_data[959]",
    "nret0_data[960]", "nret0_data[961]", "nret0_data[962]", "nret0_data[963]", "nret0_data[964]", "nret0_data[965]", "nret0_data[966]", "nret0_data[967]",
    "nret0_data[968]", "nret0_data[969]", "nret0_data[970]", "nret0_data[971]", "nret0_data[972]", "nret0_data[973]", "nret0_data[974]", "nret0_data[975]",
    "nret0_data[976]", "nret0_data[977]", "nret0_data[978]", "nret0_data[979]", "nret0_data[980]", "nret0_data[981]", "nret0_data[982]", "nret0_data[983]",
    "nret0_data[984]", "nret0_data[985]", "nret0_data[986]", "nret0_data[987]", "nret0_data[988]", "nret0_data[989]", "nret0_data[990]", "nret0_data[991]",
    "nret0_data[992]", "nret0_data[993]", "nret0_data[994]", "nret0_data[995]", "nret0_data[996]", "nret0_data[997]", "nret0_data[998]", "nret0_data[999]",
    "nret0_data[1000]", "nret0_data[1001]", "nret0_data[1002]", "nret0_data[1003]", "nret0_data[1004]", "nret0_data[1005]", "nret0_data[1006]", "nret0_data[1007]",
    "nret0_data[1008]", "nret0_data[1009]", "nret0_data[1010]", "nret0_data[1011]", "nret0_data[1012]", "nret0_data[1013]", "nret0_data[1014]", "nret0_data[1015]",
    "nret0_data[1016]", "nret0_data[1017]", "nret0_data[1018]", "nret0_data[1019]", "nret0_data[1020]", "nret0_data[1021]", "nret0_data[1022]", "nret0_data[1023]",
    "nret1_data[568]", "nret1_data[569]", "nret1_data[570]", "nret1_data[571]", "nret1_data[572]", "nret1_data[573]", "nret1_data[574]", "nret1_data[575]",
    "nret1_data[576]", "nret1_data[577]", "nret1_data[578]", "nret1_data[579]", "nret1_data[580]", "nret1_data[581]", "nret1_data[582]", "nret1_data[583]",
    "nret1_data[584]", "nret1_data[585]", "nret1_data[586]", "nret1_data[587]", "nret1_data[588]", "nret1_data[589]", "nret1_data[590]", "nret1_data[591]",
    "nret1_data[592]", "nret1_data[593]", "nret1_data[594]", "nret1_data[595]", "nret1_data[596]", "nret1_data[597]", "nret1_data[598]", "nret1_data[599]",
    "nret1_data[600]", "nret1_data[601]", "nret1_data[602]", "nret1_data[603]", "nret1_data[604]", "nret1_data[605]", "nret1_data[606]", "nret1_data[607]",
    "nret1_data[608]", "nret1_data[609]", "nret1_data[610]", "nret1_data[611]", "nret1_data[612]", "nret1_data[613]", "nret1_data[614]", "nret1_data[615]",
    "nret1_data[616]", "nret1_data[617]", "nret1_data[618]", "nret1_data[619]", "nret1_data[620]", "nret1_data[621]", "nret1_data[622]", "nret1_data[623]",
    "nret1_data[624]", "nret1_data[625]", "nret1_data[626]", "nret1_data[627]", "nret1_data[628]", "nret1_data[629]", "nret1_data[630]", "nret1_data[631]",
    "nret1_data[632]", "nret1_data[633]", "nret1_data[634]", "nret1_data[635]", "nret1_data[636]", "nret1_data[637]", "nret1_data[638]", "nret1_data[639]",
    "nret1_data[640]", "nret1_data[641]", "nret1_data[642]", "nret1_data[643]", "nret1_data[644]", "nret1_data[645]", "nret1_data[646]", "nret1_data[647]",
    "nret1_data[648]", "nret1_data[649]", "nret1_data[650]", "nret1_data[651]", "nret1_data[652]", "nret1_data[653]", "nret1_data[654]", "nret1_data[655]",
    "nret1_data[656]", "nret1_data[657]", "nret1_data[658]", "nret1_data[659]", "nret1_data[660]", "nret1_data[661]", "nret1_data[662]", "nret1_data[663]",
    "nret1_data[664]", "nret1_data[665]", "nret1_data[666]", "nret1_data[667]", "nret1_data[668]", "nret1_data[669]", "nret1_data[670]", "nret1_data[671]",
    "nret1_data[672]", "nret1_data[673]", "nret1_data[674]", "nret1_data[675]", "nret1_data[676]", "nret1_data[677]", "nret1_data[678]", "nret1_data[679]",
    "nret1_data[680]", "nret1_data[681]", "nret1_data[682]", "nret1_data[683]", "nret1_data[684]", "nret1_data[685]", "nret1_data[686]", "nret1_data[687]",
    "nret1_data[688]", "nret1_data[689]", "nret1_data[690]", "nret1_data[691]", "nret1_data[692]", "nret1_data[693]", "nret1_data[694]", "nret1_data[695]",
    "nret1_data[696]", "nret1_data[697]", "nret1_data[698]", "nret1_data[699]", "nret1_data[700]", "nret1_data[701]", "nret1_data[702]", "nret1_data[703]",
    "nret1_data[704]", "nret1_data[705]", "nret1_data[706]", "nret1_data[707]", "nret1_data[708]", "nret1_data[709]", "nret1_data[710]", "nret1_data[711]",
    "nret1_data[712]", "nret1_data[713]", "nret1_data[714]", "nret1_data[715]", "nret1_data[716]", "nret1_data[717]", "nret1_data[718]", "nret1_data[719]",
    "nret1_data[720]", "nret1_data[721]", "nret1_data[722]", "nret1_data[723]", "nret1_data[724]", "nret1_data[725]", "nret1_data[726]", "nret1_data[727]",
    "nret1_data[728]", "nret1_data[729]", "nret1_data[730]", "nret1_data[731]", "nret1_data[732]", "nret1_data[733]", "nret1_data[734]", "nret1_data[735]",
    "nret1_data[736]", "nret1_data[737]", "nret1_data[738]", "nret1_data[739]", "nret1_data[740]", "nret1_data[741]", "nret1_data[742]", "nret1_data[743]",
    "nret1_data[744]", "nret1_data[745]", "nret1_data[746]", "nret1_data[747]", "nret1_data[748]", "nret1_data[749]", "nret1_data[750]", "nret1_data[751]",
    "nret1_data[752]", "nret1_data[753]", "nret1_data[754]", "nret1_data[755]", "nret1_data[756]", "nret1_data[757]", "nret1_data[758]", "nret1_data[759]",
    "nret1_data[760]", "nret1_data[761]", "nret1_data[762]", "nret1_data[763]", "nret1_data[764]", "nret1_data[765]", "nret1_data[766]", "nret1_data[767]",
    "nret1_data[768]", "nret1_data[769]", "nret1_data[770]", "nret1_data[771]", "nret1_data[772]", "nret1_data[773]", "nret1_data[774]", "nret1_data[775]",
    "nret1_data[776]", "nret1_data[777]", "nret1_data[778]", "nret1_data[779]", "nret1_data[780]", "nret1_data[781]", "nret1_data[782]", "nret1_data[783]",
    "nret1_data[784]", "nret1_data[785]", "nret1_data[786]", "nret1_data[787]", "nret1_data[788]", "nret1_data[789]", "nret1_data[790]", "nret1_data[791]",
    "nret1_data[792]", "nret1_data[793]", "nret1_data[794]", "nret1_data[795]", "nret1_data[796]", "nret1_data[797]", "nret1_data[798]", "nret1_data[799]",
    "nret1_data[800]", "nret1_data[801]", "nret1_data[802]", "nret1_data[803]", "nret1_data[804]", "nret1_data[805]", "nret1_data[806]", "nret1_data[807]",
    "nret1_data[808]", "nret1_data[809]", "nret1_data[810]", "nret1_data[811]", "nret1_data[812]", "nret1_data[813]", "nret1_data[814]", "nret1_data[815]",
    "nret1_data[816]", "nret1_data[817]", "nret1_data[818]", "nret1_data[819]", "nret1_data[820]", "nret1_data[821]", "nret1_data[822]", "nret1_data[823]",
    "nret1_data[824]", "nret1_data[825]", "nret1_data[826]", "nret1_data[827]", "nret1_data[828]", "nret1_data[829]", "nret1_data[830]", "nret1_data[831]",
    "nret1_data[832]", "nret1_data[833]", "nret1_data[834]", "nret1_data[835]", "nret1_data[836]", "nret1_data[837]", "nret1_data[838]", "nret1_data[839]",
    "nret1_data[840]", "nret1_data[841]", "nret1_data[842]", "nret1_data[843]", "nret1_data[844]", "nret1_data[845]", "nret1_data[846]", "nret1_data[847]",
    "nret1_data[848]", "nret1_data[849]", "nret1_data[850]", "nret1_data[851]", "nret1_data[852]", "nret1_data[853]", "nret1_data[854]", "nret1_data[855]",
    "nret1_data[856]", "nret1_data[857]", "nret1_data[858]", "nret1_data[859]", "nret1_data[860]", "nret1_data[861]", "nret1_data[862]", "nret1_data[863]",
    "nret1_data[864]", "nret1_data[865]", "nret1_data[866]", "nret1_data[867]", "nret1_data[868]", "nret1_data[869]", "nret1_data[870]", "nret1_data[871]",
    "nret1_data[872]", "nret1_data[873]", "nret1_data[874]", "nret1_data[875]", "nret1_data[876]", "nret1_data[877]", "nret1_data[878]", "nret1_data[879]",
    "nret1_data[880]", "nret1_data[881]", "nret1_data[882]", "nret1_data[883]", "nret1_data[884]", "nret1_data[885]", "nret1_data[886]", "nret1_data[887]",
    "nret1_data[888]", "nret1_data[889]", "nret1_data[890]", "nret1_data[891]", "nret1_data[892]", "nret1_data[893]", "nret1_data[894]", "nret1_data[895]",
    "nret1_data[896]", "nret1_data[897]", "nret1_data[898]", "nret1_data[899]", "nret1_data[900]", "nret1_data[901]", "nret1_data[902]", "nret1_data[903]",
    "nret1_data[904]", "nret1_data[905]", "nret1_data[906]", "nret1_data[907]", "nret1_data[908]", "nret1_data[909]", "nret1_data[910]", "nret1_data[911]",
    "nret1_data[912]", "nret1_data[913]", "nret1_data[914]", "nret1_data[915]", "nret1_data[916]", "nret1_data[917]", "nret1_data[918]", "nret1_data[919]",
    "nret1_data[920]", "nret1_data[921]", "nret1_data[922]", "nret1_data[923]", "nret1_data[924]", "nret1_data[925]", "nret1_data[926]", "nret1_data[927]",
    "nret1_data[928]", "nret1_data[929]", "nret1_data[930]", "nret1_data[931]", "nret1_data[932]", "nret1_data[933]", "nret1_data[934]", "nret1_data[935]",
    "nret1_data[936]", "nret1_data[937]", "nret1_data[938]", "nret1_data[939]", "nret1_data[940]", "nret1_data[941]", "nret1_data[942]", "nret1_data[943]",
    "nret1_data[944]", "nret1_data[945]", "nret1_data[946]", "nret1_data[947]", "nret1_data[948]", "nret1_data[949]", "nret1_data[950]", "nret1_data[951]",
    "nret1_data[952]", "nret1_data[953]", "nret1_data[954]", "nret1_data[955]", "nret1_data[956]", "nret1_data[957]", "nret1_data[958]", "nret1_data[959]",
    "nret1_data[960]", "nret1_data[961]", "nret1_data[962]", "nret1_data[963]", "nret1_data[964]", "nret1_data[965]", "nret1_data[966]", "nret1_data[967]",
    "nret1_data[968]", "nret1_data[969]", "nret1_data[970]", "nret1_data[971]", "nret1_data[972]", "nret1_data[973]", "nret1_data[974]", "nret1_data[975]",
    "nret1_data[976]", "nret1_data[977]", "nret1_data[978]", "nret1_data[979]", "nret1_data[980]", "nret1_data[981]", "nret1_data[982]", "nret1_data[983]",
    "nret1_data[984]", "nret1_data[985]", "nret1_data[986]", "nret1_data[987]", "nret1_data[988]", "nret1_data[989]", "nret1_data[990]", "nret1_data[991]",
    "nret1_data[992]", "nret1_data[993]", "nret1_data[994]", "nret1_data[995]", "nret1_data[996]", "nret1_data[997]", "nret1_data[998]", "nret1_data[999]",
    "nret1_data[1000]", "nret1_data[1001]", "nret1_data[1002]", "nret1_data[1003]", "nret1_data[1004]", "nret1_data[1005]", "nret1_data[1006]", "nret1_data[1007]",
    "nret1_data[1008]", "nret1_data[1009]", "nret1_data[1010]", "nret1_data[1011]", "nret1_data[1012]", "nret1_data[1013]", "nret1_data[1014]", "nret1_data[1015]",
    "nret1_data[1016]", "nret1_data[1017]", "nret1_data[1018]", "nret1_data[1019]", "nret1_data[1020]", "nret1_data[1021]", "nret1_data[1022]", "nret1_data[1023]"
]
reason = "Node bits 1023 to 568 are reserved; the west strip registers only bits 567 to 0."

# Reserved output bits
[[allow]]
what = "constant_output"
names = [
    "leaf0_data[90]", "leaf0_data[91]", "leaf0_data[92]", "leaf0_data[93]", "leaf0_data[94]", "leaf0_data[95]",
    "leaf1_data[90]", "leaf1_data[91]", "leaf1_data[92]", "leaf1_data[93]", "leaf1_data[94]", "leaf1_data[95]",
    "done_data[24]", "done_data[25]", "done_data[26]", "done_data[27]", "done_data[28]", "done_data[29]", "done_data[30]", "done_data[31]"
]
reason = "Leaf candidate bits 95 to 90 and completion bits 31 to 24 are reserved and driven low."
