file,bytes,sha256,level,commit,tree,results,sources,signoff_report,signoff_verdict
ctp_part/ctp_part.gds,52202370,6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part.lef,108554,645b9bf6749387a61295b47e5ee9d3ea73cafc8c9c04cd26ce89239de0b76559,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part.lef not named; build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part.v,4967041,14c67898c6f242490968bba47a86493e812dce453d8de5f4d13017887e75fcd2,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.odb not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_slow.lib,654682,2308aea1d8712d6db3f4db987d15c59bb1475126a9db59306549baaa57681b38,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_slow.spef,34122602,b31f58e849ca781c82f808afaaa827a04a7b17901ba914bb6e251f98c1af4f45,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.spef not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_shift_slow.lib,656112,019b4c71ef2d4feb2a0c8489d89f6e868f6186040b19d58bafa000ee8587fd2d,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_typ.lib,658617,39e53d4a4d12393b57259a362d1b7a491d259f826ca944080c4384d5666b1c34,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_typ.spef,34122599,22f49789b4a8346fba310b4df87a8d79f8c81938ec505da065f16e7126c9b93c,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.spef not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_shift_typ.lib,660063,ca22a653a8f9e6b192ac5041eee0b430176c237fce4a8ce61b586154a0477f57,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_fast.lib,660439,9e514ebbc1c54846654f363b9888656434fbc7f859c72f13d3fbb7d5c26682de,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_fast.spef,34122602,616bf8586cbde527a8ab72d6dc1f78739dab32bbd6d0076a7609b23213298b74,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.spef not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part_shift_fast.lib,661788,20a6cb8a9729b0a174fff6543d7790eef8903cf0de0727625646cea943cce357,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part.func.sdc,90339,fb5991ee1fe70706c2cccb1f820ddb3d864d43d93283059b346161e345d57859,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.func.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part.bist.sdc,90339,cfeccc7fe027017adb2d7dd07b61a54dcb4dccaf15e595acca7baa393c7bab07,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.bist.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_part/ctp_part.shift.sdc,90089,b71dcd6e6f29a55afd93bd0e811562dffd9b323b2bbbad201d1d262792e48c36,ctp_part,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.shift.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 29 of 29 checks passed"
ctp_top/ctp_top.gds,106885584,bc29e4165354279e7ca1c84fa5986963be528072051609a15223b913f274f337,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,build/ctp_top/results/ihp-sg13g2/ctp_top/base/6_final.gds judged,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
ctp_top/ctp_top.v,4788033,71773c9ca6d71455c941bb38bbcb6e044a23a70bb72f0c1bcd144422c2d964a8,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,build/ctp_top/results/ihp-sg13g2/ctp_top/base/6_final.odb not named,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
ctp_top/ctp_top_slow.spef,40152222,e291f595cd816c994004eb45e3e1c13e59d95dbfc2dd67805cd635f2507eceda,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,build/signoff/ctp_top/parasitics/slow_1p08V_125C.spef not named,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
ctp_top/ctp_top_typ.spef,40152219,ed8ca623dab4c093b346cdff7a134363bd5403c7b2fb45f2445b4907b49f78db,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,build/signoff/ctp_top/parasitics/typ_1p20V_25C.spef not named,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
ctp_top/ctp_top_fast.spef,40152222,0facb18a450d6d38c20a6662c0ffa4134084abf93535a981df48deabff6df9d4,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,build/signoff/ctp_top/parasitics/fast_1p32V_m40C.spef not named,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
ctp_top/ctp_top.func.sdc,208565,a7e5c9b8d06de1206f37ae06101afbd00783ea8b548980ccebb4e0748ecc65d2,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,constraints/ctp_top.func.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
ctp_top/ctp_top.bist.sdc,208761,1054a8e10ea75b86d2e56b94a2161779e13addda2bc46d66152f3d9852601fef,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,constraints/ctp_top.bist.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
ctp_top/ctp_top.shift.sdc,186423,14660a4f4a2d048ec4f16072a3cfa97ce36956b9b2424601865921c0a090a239,ctp_top,8fa2444cbe32612031b8164d86df689beb6c3c62,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/base,constraints/ctp_top.shift.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top/report.json,"PASS, 30 of 30 checks passed"
