6cc4c86ad14cae186d5a8e662f104b3b3789b7efb9726ca2acf755aac9818e2b  build/eco/views/saft.v
f6630f916a98a1387ce55b1c44ee2586ca3f1ac0087d47651485846bf3bf75d4  build/eco/views/saft.pg.v
33bf924408c2f1cc7dd7dbaf7474ce1ce192e9483d7e005a4de700d411741139  build/eco/layout/final.def
e785c174105f325675ab79007ab6f56b7c86a7ec470aaee0f07007cf35db55d2  build/eco/views/saft.lef
d8a60ce5da3a650561fce6d7b1d409dcbac9299f813616f4ad4c947edb3b8799  build/eco/views/saft_ss_100C_1v60.lib
4a5ffb35f2e16db8783ceb7d8f9beaa9b9c45dc30519eb2ac5458958c84ef315  build/eco/views/saft_ss_100C_1v60.spef
2d76d77c7594d263c9390115bfb69bcff8f79aa3c9488d1eb19692b5df9761f3  build/eco/views/saft_tt_025C_1v80.lib
a21a55bf95cbe3c3aaa6abc622da5474835aa9a9dcac8fc24e317d21c8b78fbc  build/eco/views/saft_tt_025C_1v80.spef
184a3f347180dc5c6872cb4e346a39f61fce4e6ea2112096f6119a2834a5b8db  build/eco/views/saft_ff_n40C_1v95.lib
5f77169ceae1769e1e26b588b3800d078b15522443cedf1e82bc04de14882487  build/eco/views/saft_ff_n40C_1v95.spef
d810099691dfa11ddc6d19ecdbe47049c5a0be0cf594e2c12fe35fc02f542fa3  build/eco/views/saft.gds
