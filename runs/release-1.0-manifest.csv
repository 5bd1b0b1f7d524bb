file,bytes,sha256,generator,target,commit,source,note
cabac_tile/cabac_tile.lef,40278,dc476bcd68787975fb243a63e996097e6b1ef109ea917b4bcd036166eeb4fbf3,flow/common/abstract.tcl,abstract-tile,e97967c,build/cabac_tile/abstract/cabac_tile.lef,written in the SS session; read as is by build/signoff/gisors_cabac
cabac_tile/cabac_tile_ss.lib,662160,4907a8df5945e6904e8015daad1c6ac1206909b001bc42973c696a428a015a3a,flow/common/abstract.tcl,abstract-tile,e97967c,build/cabac_tile/abstract/cabac_tile_ss.lib,"SS at 0.63 V and 100 C; written in a session that read this corner's views alone (checked from abstract_ss.log); timed from build/cabac_tile/abstract/abstract.sdc, which is constraints/cabac_tile.func.sdc less its 1 set_driving_cell line (checked); clock to output from 241.1 ps; SRAM arcs from their typical-only view; read as is by build/signoff/gisors_cabac"
cabac_tile/cabac_tile_tt.lib,680055,74a30088f24cd7dc26dd891a2aa5a3a2c234008fe70581bbe29ceaa77900b986,flow/common/abstract.tcl,abstract-tile,e97967c,build/cabac_tile/abstract/cabac_tile_tt.lib,"TT at 0.70 V and 25 C; written in a session that read this corner's views alone (checked from abstract_tt.log); timed from build/cabac_tile/abstract/abstract.sdc, which is constraints/cabac_tile.func.sdc less its 1 set_driving_cell line (checked); clock to output from 175.5 ps; SRAM arcs from their typical-only view; read as is by build/signoff/gisors_cabac"
cabac_tile/cabac_tile_ff.lib,703462,c877a4ce97cdb9107aa34fab7c22f1b70c9770832ee6d6844929219bc0818b30,flow/common/abstract.tcl,abstract-tile,e97967c,build/cabac_tile/abstract/cabac_tile_ff.lib,"FF at 0.77 V and 0 C; written in a session that read this corner's views alone (checked from abstract_ff.log); timed from build/cabac_tile/abstract/abstract.sdc, which is constraints/cabac_tile.func.sdc less its 1 set_driving_cell line (checked); clock to output from 136.4 ps; SRAM arcs from their typical-only view; read as is by build/signoff/gisors_cabac"
cabac_tile/cabac_tile.gds,25343088,664ff41fab61e5987dd6ddb0d0b0d5f831fd1378c8be68a5db7cd3df88196a59,flow stage finish,finish-tile,e97967c,build/cabac_tile/final/cabac_tile.gds,"places fakeram_256x64, fakeregfile_128x64 without their layout (the kit's SRAM abstracts); read as is by build/signoff/cabac_tile; read as is by build/signoff/gisors_cabac"
cabac_tile/cabac_tile.v,2420990,458471433e49edd6cc89b83368ab0bb4390f31e27fe281ad2aee4276887d2418,flow stage finish,finish-tile,e97967c,build/cabac_tile/results/asap7/cabac_tile/base/6_final.v,
cabac_tile/cabac_tile.spef,17644302,d6e7af00ad7df931ebd9823128f570af6fb6e51cbd854b181cb5c725d2ef1dc0,flow stage finish,finish-tile,e97967c,build/cabac_tile/results/asap7/cabac_tile/base/6_final.spef,one extraction that the abstract read for every corner
gisors_cabac/gisors_cabac.gds,119826306,a761a6a884e7c0328ab1695e53e017700d0181efa0e17723f2a0eefcf84e8400,flow stage finish,finish-top,e97967c,build/gisors_cabac/final/gisors_cabac.gds,"cabac_tile merged and placed 8 times; places fakeram_256x64, fakeregfile_128x64 without their layout (the kit's SRAM abstracts); read as is by build/signoff/gisors_cabac"
gisors_cabac/gisors_cabac.v,8714071,5681069bba4787ba75bdf1ff99f322bc7b106c445ec1b2e3d750534001c8a1fa,sign-off layout export,signoff-top,e97967c,build/signoff/gisors_cabac/layout/final.v,written from the DEF that sign-off judged
gisors_cabac/gisors_cabac_SS.spef,118263933,07c38c984748729aed6183cba56a4a8702cdbd7c6b7feb2cc4f5d452ab4424eb,sign-off extraction,signoff-top,e97967c,build/signoff/gisors_cabac/parasitics/SS.spef,corner SS
gisors_cabac/gisors_cabac_TT.spef,118263933,07c38c984748729aed6183cba56a4a8702cdbd7c6b7feb2cc4f5d452ab4424eb,sign-off extraction,signoff-top,e97967c,build/signoff/gisors_cabac/parasitics/TT.spef,corner TT; same content as gisors_cabac/gisors_cabac_SS.spef
gisors_cabac/gisors_cabac_FF.spef,118263933,07c38c984748729aed6183cba56a4a8702cdbd7c6b7feb2cc4f5d452ab4424eb,sign-off extraction,signoff-top,e97967c,build/signoff/gisors_cabac/parasitics/FF.spef,corner FF; same content as gisors_cabac/gisors_cabac_SS.spef
gisors_cabac/gisors_cabac.lef,161634,99a31cf3f8246d01a47c97d033e7f3b8faee1b504de8788f7c4c8dd4b17552e7,flow/gisors_cabac/write_lef.tcl,handoff,e97967c,build/gisors_cabac/abstract/gisors_cabac.lef,supplies enter through the bumps of bump_map.csv; the LEF gives the mesh edges only
gisors_cabac/gisors_cabac.func.sdc,4478,f2d6a674b8445b79008b8f762aa688a7ff3ea4a83a04b5eeb099522ee648a34b,constraints (committed),handoff,e97967c,constraints/gisors_cabac.func.sdc,read as is by build/signoff/gisors_cabac
gisors_cabac/gisors_cabac.func_north_off.sdc,639,9c58e4772fc908599dc2e69f01dba335eecbf41b359ac03d08de73489c912914,constraints (committed),handoff,e97967c,constraints/gisors_cabac.func_north_off.sdc,read as is by build/signoff/gisors_cabac
gisors_cabac/gisors_cabac.scan_shift.sdc,2003,db93009139feaff8f126ca42ad801d6428b90b1ccf3169af5c5b86310fd72672,constraints (committed),handoff,e97967c,constraints/gisors_cabac.scan_shift.sdc,read as is by build/signoff/gisors_cabac
gisors_cabac/gisors_cabac.upf,2136,a94875f5848b7639b98efb2d19db074f22e0a1dd38f360d28ace021ada967e0b,upf (committed),handoff,e97967c,upf/gisors_cabac.upf,
gisors_cabac/gisors_cabac.upf_check.txt,618,dbfd92e3701baf4f513b46c112579b0275c1c6b32ed4c9f4b1e4087214e0ea05,flow/gisors_cabac/upf_check.tcl,upf-check,e97967c,build/upf_check/upf_check.log,"the check's 12 result lines, ending in PASS"
gisors_cabac/bump_map.csv,1137,6521bad3d44a8a78110646221b93c86f0f1d1dd3897833ab3c98fe5fb26c4ce1,flow/gisors_cabac/bumps.tcl,bumps-top,e97967c,build/gisors_cabac/bump_map.csv,"45 bumps (14 VDD, 9 VDD_SW, 22 VSS); pitch 50.000 um; origin (0, 0)"
gisors_cabac/drop/all_on.VDD.rst,1022,692311939ea3438f9969901800edd066094bd857130c6ffc2e0a9f042b5f4f40,scripts/handoff_drop.py,signoff-top,e97967c,build/signoff/gisors_cabac,VDD all tiles on: 9.76 mV (1.394%) against 2.1% (estimate)
gisors_cabac/drop/all_on.VDD_SW.rst,1039,e947c89f9a125ba4b39a66d17abe64e57444821ee540953c21deaf9eb66602e5,scripts/handoff_drop.py,signoff-top,e97967c,build/signoff/gisors_cabac,VDD_SW all tiles on: 11.00 mV (1.571%) against 2.1% (estimate)
gisors_cabac/drop/all_on.VSS.rst,1024,f66aab17ac12586a01ec07f6ddefcf84837e67766ea03e329b922f1c8d5774d1,scripts/handoff_drop.py,signoff-top,e97967c,build/signoff/gisors_cabac,VSS all tiles on: 12.10 mV (1.728%) against 2.1% (estimate)
gisors_cabac/drop/north_off.VDD.rst,1060,806f12b59aabc80ef04b196960916d4f046ac1a72008083f62ab713c5861579b,scripts/handoff_drop.py,signoff-top-north-off,e97967c,build/signoff/gisors_cabac_north_off,VDD north row off: 9.73 mV (1.390%) against 2.1% (estimate)
gisors_cabac/drop/north_off.VDD_SW.rst,1166,89a7a109bcf0abdcb0d77af0255931b9af0b3cb890401c690cc87add67a469ee,scripts/handoff_drop.py,signoff-top-north-off,e97967c,build/signoff/gisors_cabac_north_off,"VDD_SW north row off: 11.00 mV (1.571%) against 2.1% (estimate). With the row off this rail carries no current, and the figure stands for no real state."
gisors_cabac/drop/north_off.VSS.rst,1161,475bf2800dfe6b394d632f4ac8876832d113e523688a23cf8363e0102dae8ee5,scripts/handoff_drop.py,signoff-top-north-off,e97967c,build/signoff/gisors_cabac_north_off,"VSS north row off: 12.06 mV (1.723%) against 2.1% (estimate). The north tiles count at the power of their own run though the row is off, so the figure is high."
