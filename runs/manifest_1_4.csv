file,bytes,sha256,level,commit,tree,results,sources,signoff_report,signoff_verdict,release_1.3
ctp_part/ctp_part.gds,52202370,6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.lef,108554,645b9bf6749387a61295b47e5ee9d3ea73cafc8c9c04cd26ce89239de0b76559,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part.lef not named; build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.v,4967041,14c67898c6f242490968bba47a86493e812dce453d8de5f4d13017887e75fcd2,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.odb not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_slow.lib,654682,2308aea1d8712d6db3f4db987d15c59bb1475126a9db59306549baaa57681b38,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_slow.spef,34122604,9e905464a709781fde6a5f73ea523cf3306ae3a69ec2c4c488e0092420fab330,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_slow.lib,656112,019b4c71ef2d4feb2a0c8489d89f6e868f6186040b19d58bafa000ee8587fd2d,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_typ.lib,658617,39e53d4a4d12393b57259a362d1b7a491d259f826ca944080c4384d5666b1c34,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_typ.spef,34122601,eeeac9eaf06853eea5e26411933ac3385ea2c2530524367b76af4b7cf3708bff,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_typ.lib,660063,ca22a653a8f9e6b192ac5041eee0b430176c237fce4a8ce61b586154a0477f57,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_fast.lib,660439,9e514ebbc1c54846654f363b9888656434fbc7f859c72f13d3fbb7d5c26682de,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_fast.spef,34122604,e89b4c7f74722a0a693e89a7ba37972d2cf05bb72efeca22819d2d7e70272fb7,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_fast.lib,661788,20a6cb8a9729b0a174fff6543d7790eef8903cf0de0727625646cea943cce357,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.func.sdc,90339,fb5991ee1fe70706c2cccb1f820ddb3d864d43d93283059b346161e345d57859,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.func.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.bist.sdc,90339,cfeccc7fe027017adb2d7dd07b61a54dcb4dccaf15e595acca7baa393c7bab07,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.bist.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.shift.sdc,90089,b71dcd6e6f29a55afd93bd0e811562dffd9b323b2bbbad201d1d262792e48c36,ctp_part,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.shift.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_top/ctp_top.gds,106924112,0257b79b7cc6b59b725f7138c3778261d889458d07bbc2a451355fecf7e947f7,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14/6_final.gds judged,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.v,4788992,c246c825320d267c0c1d7c3c2b9a5b8b669c3633fab7c5c8e62d70da4ee9413d,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14/6_final.odb not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_slow.spef,40199516,b44c037771fa8ef7fec0794e739d1f88f2db38953f45425944b6c0843bd3e362,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/signoff/ctp_top_eco14/parasitics/slow_1p08V_125C.spef not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_typ.spef,40199513,80a7525f309bd0589a35cff053f95e0cdf2630e9042371ed91f0d6e43f4e0adf,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/signoff/ctp_top_eco14/parasitics/typ_1p20V_25C.spef not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_fast.spef,40199516,51fd075a201b4f5442e850649ba5029055111928de180897b10299a3701fd704,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/signoff/ctp_top_eco14/parasitics/fast_1p32V_m40C.spef not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.func.sdc,208565,3efe3cae08908c5ed7fd7b166f6700e20be4a3d65ff532426d761856dd1d9dd3,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,constraints/ctp_top.func.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",same checksum
ctp_top/ctp_top.bist.sdc,208761,91d33e095ed5a7a591423b296fe55fcb22a1b49f9fffbe07039b2a0651da63e9,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,constraints/ctp_top.bist.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",same checksum
ctp_top/ctp_top.shift.sdc,186423,338e99661361a1497ef052bae08b53c9a318365168e4709398d723da8dedc9c6,ctp_top,991dcd56fd5b34088f61a3e8d4c8b7db946f6226,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,constraints/ctp_top.shift.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",same checksum
