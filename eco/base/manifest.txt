# Build sources of commit 78ff959717b432dc7cb50a36a01ab37b9f4b9c1d, with their SHA-256.
# Written by scripts/base_sources.py write; files/ keeps the ones changed since.
74d09c387f9081110b48c33c4862cfb1a33a0ef221bf5ac29309e6b257ecfc7c  Makefile
759c8e019815633053a6889250e0c988051d6d1921b12e0792fc8b49353bba0e  constraints/core_filter_func.sdc
4c235fc8a48272ff81a81d2f85b48f7fbd4cbeeeefc4825eace7ae219549f382  constraints/core_filter_shift.sdc
51198bab16e9d30214f35c38142159e512caafab2b7b6bd317cde07be9aac8bb  constraints/snoop_filter_func.sdc
80cf2ce1dfaad62e4017c97c2575475df843480c4756153d89d140dadfd14e7d  constraints/snoop_filter_shift.sdc
00765d79db969480783a25cec1eda4c8d37f118cc74579dcbb4b2bdab5d77011  designs/core_filter.json
0e63685247839914ead29d655d99dddbf09a3283e8f6c58f485d91a4ce93b024  designs/snoop_filter.json
e7023776153eb2e9d53261341cf710a1fccb189ee3f0fcde4142461cd947869c  flow/common/1_floorplan.tcl
aace1916fd3e22dbf52df359aa5429cea073913f3d307319429cb556e97c9180  flow/common/2_place.tcl
22cf7df24df8c47b23db53205b14f236cff4134f14008d3ae4d8b62a8c7d4d4d  flow/common/3_cts.tcl
04fc0f2d17787d34640d9c63ef9086ee57fd83b201f6fbff96b2879c92dc1a41  flow/common/4_grt.tcl
cc2b068f7ae53dcdc5008c232e58042a5290a31354b528948806a664d143997d  flow/common/5_route.tcl
117d3a96d076a03f0e079337640b5a2c953dc2ba24d836c16fd07d1fb53acb95  flow/common/6_final.tcl
152be2b5562422b8df2691cff8ff7d24deb454f2512b8cbdba49cf9aa4ba00a1  flow/common/flow.mk
76168dc678050da3e3d3fa55c3044d6ba723f97c4bb5dc703e3e5e4aba077b7b  flow/common/macro_power_view.py
b0b8446cd2ca15a41500e7bd9d4666f0672e1fdb444f3db2e35bc78f64fc6c89  flow/common/picture.tcl
2cda7f9c0011831e41e294fb3c0f5f65459acc3cdf5048791c03b34c5a0bb10e  flow/common/procs.tcl
97ca55c7748be15095b298fd3d6d15ecabf5185a81a221150b7ed1eabb2b291e  flow/common/spares.tcl
b610c7f0e9be722dec971b9eee7457b5723c94d97d83ce34cc932b3577371db9  flow/common/views.tcl
34d0605eb7708a6273e70ca6b08e2110a1e5fb45ab89671ff029fdc44988ebd6  flow/core_filter/clock.tcl
61092720b8b56b9ab757dddd64a097288a6791f5f97ea6630a541a3a446a2176  flow/core_filter/config.mk
5b7c4b7c3b915a7e906b8560e5d0a7b6536871cec33cc7b65f508d86e571710e  flow/core_filter/eco.tcl
e2155d01cb8f796e6f1062babd403c5d9e558619d8d3ac12793324554239201c  flow/core_filter/floorplan.tcl
a860910722cb93e5f3f0bae739ea58b3e2d9dc1265f67cb2f162d095ae8845e6  flow/core_filter/pdn.tcl
ef183a0d0354c11b392614e4fdbdeedb7d39aafb97912136d7bc0c84c569e540  flow/core_filter/setup.tcl
b14de2816ab789fc9d833d46228a69fe22d086edab1e3db07a5a9c73621c705b  flow/core_filter/spares.tcl
590fe3f4b3c43886a6df2f490ff1a869ed0a0bc0588191a3b40eb7cd35d28a33  flow/gds_merge.py
509ba1e904c355a3acc2960761d1e1f49efb47ab7a8eba7dc6aec796f823543e  flow/scan/scan_order.tcl
383f8b8af13788982af2cd583cbd5266ecc11a02949d637499c0e702536e8464  flow/scan/scan_stitch.tcl
c39eca471053d362513aff32633968e180991cea2c90d9021174076775307e60  flow/scan/scan_swap.tcl
77403e4477fad617bca25fd2d63b3049655322fbc3601da526f80d9e619efb6f  flow/snoop_filter/clock.tcl
d36ba3a1a6431c07afd31708dcdb33d9f85a8333fd79c760438e4c6100128d87  flow/snoop_filter/config.mk
45802e5fa28322226c3514519699c535b35510aec96e122c170f7ad2ec386393  flow/snoop_filter/eco.tcl
fcc60665daf481e29afeb52d4768525998a771ba9e9856d712d9b4bfe6d4f0f7  flow/snoop_filter/floorplan.tcl
3afe733d660e72388e00ed8129b67efe3ee1b16894939900ac531cb125e1728d  flow/snoop_filter/hold_launch.tcl
81560da1c752f8a00244ea639036b4401dd8f3c78b89097ee6bdd5c5c4bfb549  flow/snoop_filter/hold_trial.mk
a03d445cbba46b98f28df02735f8a8a7a62a9b6c9a7c68ef38ee1a9031548e84  flow/snoop_filter/hold_trial.tcl
4c493e5f770e713eef60f3327ce356486954247eeb0b176007ae64adfe9a9ed9  flow/snoop_filter/ir_drop.tcl
04e32730e69f7cafab4e1a4ede964acf09df16c4ee7bd18f5287fe8ec9bb0fd0  flow/snoop_filter/pdn.tcl
9474d2d1cf1ac3742fa779aa905ef80a2dbb52d5d7ebfbb34bfb0bc568d84190  flow/snoop_filter/picture.tcl
ff32c896559e6f51689f651cfe7336b07430866a5ad9d32350aea8af668d4401  flow/snoop_filter/power_settings.py
01b3528ecd6ff1898d8a246060e424d947605a7a4e48f99e0d8b4d09686aeefb  flow/snoop_filter/setup.tcl
ce41e4a0d9b0975052b990dfa67f716bb2d14691accb792f5fcbaf93c7899069  flow/snoop_filter/spares.tcl
a6c1c66f356330b3015d479a84a372b24c9252c62523e977ccdff9c583904af2  flow/snoop_filter/track_budget.tcl
d7b2d702500f4e08d4c7fb102c8f89ffcd71394ef53df82aaa3e157c8d604571  flow/views.mk
9f727fe2697ddb14887671ba293079ca5e11c33074aff6c75e594d346761830e  formal/formal.mk
3a8958caafcc32b5116aa29646be8bd64cdad3dfc1db1577436e0731b4083741  model/model.mk
7e5d4bf52a709b179283f197d5ad09626a9c760407ef097617ee68827d916489  models/ICGx1_ASAP7_75t_R.sv
f91d7fc8da6918368d9c60a16655ccbea9e8e02ba576dbb7e0aa89b41f7ecdba  models/fakeregfile_128x64.v
439fc0146937f1b7b25a2eab439ef3826d56fc550cd5b2f3c5e789f9540e793d  models/fakeregfile_32x46.v
ab830f3fd2d50284e3f5748fdbc4c957fc184204e475588bca684ce4969eef72  rtl/common/clock_gate.sv
a97dbc57d4542066d0a8edc0d3caefce69ae7042f079f7f4ba6711deda7a1cc5  rtl/common/ram_128x64.sv
8d6860725ad12b92dd71f069e2b9a4ffa7831e3f1d87d3f7340a1796161c0b4c  rtl/common/ram_32x46.sv
202680c45be7d3b5f3cfda953c9c153c0fc438333bd2b67f380f07f6b3e77e50  rtl/common/reset_sync.sv
5fb0048fa79bf23052a9b4da6dd1864408853ac616ff84c43489f012678208b5  rtl/common/sync_cell.sv
8bc9f9e083347d53e15a5358723f6681067a1937b9859db565a49d0d8085d436  rtl/core_filter.f
5e0712a387578666df27639be7dd423ccbe0182f88aa9f058b01098b7ac5fbb6  rtl/core_filter/core_filter.sv
2045a33c74f07d8ca33cb46d46a1314c37a8d810bf2f90e1cbed66de524f9bc7  rtl/core_filter/core_filter_pkg.sv
eb8373549bb1523dc452500e9bd54d3c89e105d286586fad73150261415306a4  rtl/core_filter/count_table.sv
cf06713cc95c4e53723bec133941cea227547e21e9e491c202587037b1996681  rtl/core_filter/miss_path.sv
7711283b31d5cafd7efd794079d13d846c0ff59635a9e196dd60994f56e102e0  rtl/core_filter/region_hash.sv
f63dc3b5a572253304655c6f2f12060073cb5e5556c7b128077d5a5bab1f477d  rtl/core_filter/region_table.sv
7819e0540d8122c100db6a26772f52a7c5f834901a22c85b73c5515f7b0bed06  rtl/core_filter/snoop_path.sv
4d5465d1617dbd3fe2e3981c8c47982dca34cbab748bc58f546d1abdfd85399e  rtl/lint.vlt
74cf08513c6b1180a5fedcb50e8ff383b137c2406c1448b8005a4e971bf3f343  rtl/snoop_filter.f
bbbb747d7ae8e1d463c13f2be45f10974982a9d61cd5dc59e08e06c28980557b  rtl/snoop_filter/broadcast_table.sv
e4970607a69d2b82c1e5683674ae8d4e5a95dfd4843e8b3826316617213e1a03  rtl/snoop_filter/control_registers.sv
39427f329804ec79d169f0d3a3ca0e603a2468597f04d8ed8096551bcc1a9786  rtl/snoop_filter/mesh_port.sv
9b1f782458f1cba1d00664ade537d9ff838cad1fa125866702cbb0aa0917f369  rtl/snoop_filter/miss_arbiter.sv
0098090a44d75d8562b45f642723967d97aadedd207a4573b63c241b669603c0  rtl/snoop_filter/register_bridge.sv
3d5a6298dddb054af0e5abd703cc42ca01c1655d93b8aef81088d473305b09cf  rtl/snoop_filter/reset_epoch.sv
289ac11e5e6a15b7f0dcca538720dcb7622a1ee71bdcf247a17182084af6d335  rtl/snoop_filter/response_combiner.sv
c3251aabed386712317dae52b359ecd8e3062a51f7fbbbfb01a41593d1c1b6d7  rtl/snoop_filter/ring_node.sv
1ea563ad5ad51471d48d8f0d333e0932bd98db3dbc29941617ce6708e334e3df  rtl/snoop_filter/snoop_distributor.sv
f9aa4e9f2cad37b6984900761a2eda379d6c39601ff1b7073fddb19aba974088  rtl/snoop_filter/snoop_filter.sv
77f740256f66ad41f962acc92b147907cbc003d6105f5c20322f48a33176be36  rtl/snoop_filter/snoop_filter_pkg.sv
31fac8bf3713c7c2b8be7403d887837875272cbb5d7150b473e7aaa0ace1921d  scripts/cell_classes.tcl
613a48a4d8faea416d069ba2c67ae8b3522dcb9094a63047eb17f18017add645  scripts/check_floorplan.tcl
7fd44241223243a77211b9dfda1504e5e102dc18f6711c21a7e6491d98318a6b  scripts/check_rules.tcl
0c180cd19a42739f184ad1741c0feae0e460d03628a527ecdc7f33b077a23a1d  scripts/check_targets.py
a3ea50702bb8a62c3d8cd1656a9003267015fa7af940b3b65b24b09a00ba0089  scripts/checks.mk
197ac39ff08dff8ce8f0abce342edbefa534a9390cfe2cca4946f014d3692992  scripts/clock_report.tcl
f95626f2b282f1b07dfefbe6798d7e20051a93c2622343fad1b191dc9ac359ed  scripts/compare_layouts.tcl
652a90062b432669fae82e5d4a8aa049ced60e4fa35a4ee617d14f2057ce2368  scripts/integration_tables.py
14982c660bd07cfeed8b33fb074e9ff09cd56bf06ca1065342598f9af70fa827  scripts/pin_table.py
9e631361752b6dda4a408d8d96249ebbe79029fd8c18ca93e4e22cf5edd21dc1  scripts/spare_table.tcl
e4c0e3a891973b3bca878ca31cb6bb21c3f0a80911d44cfd9db3d597736b4cf4  scripts/view_check.tcl
b115736cc7f64e7c2cbc46cf35e7b94ea3c045600d562560b309edbf5ffc4262  tools/router_settings.tcl
4f068e2d95ea307d18cbdf85883699f3e1122468f0b6ed10269c4234f3001a36  tools/synth.tcl
285f75b479532e94dc3c3bdb57f27a936275fe42362faa1225388489ad871961  tools/tools.mk
