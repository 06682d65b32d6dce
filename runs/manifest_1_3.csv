file,bytes,sha256,level,commit,tree,results,sources,signoff_report,signoff_verdict,release_1.2
ctp_part/ctp_part.gds,52202370,6aaacae86cb07b301dc29b88b13963490ad968dcc8455481d4815f22a72a2e6e,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.lef,108554,645b9bf6749387a61295b47e5ee9d3ea73cafc8c9c04cd26ce89239de0b76559,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part.lef not named; build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.v,4967041,14c67898c6f242490968bba47a86493e812dce453d8de5f4d13017887e75fcd2,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.odb not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_slow.lib,654682,2308aea1d8712d6db3f4db987d15c59bb1475126a9db59306549baaa57681b38,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_slow.spef,34122602,d223fe2449aab6ff10ed61348734ff0e10a359712940adeac6014a7d9eea9635,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_slow.lib,656112,019b4c71ef2d4feb2a0c8489d89f6e868f6186040b19d58bafa000ee8587fd2d,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_typ.lib,658617,39e53d4a4d12393b57259a362d1b7a491d259f826ca944080c4384d5666b1c34,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_typ.spef,34122599,b257e125240c813b530d6fc40e227207ea3e6b424198586a80b114c5e821e19c,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_typ.lib,660063,ca22a653a8f9e6b192ac5041eee0b430176c237fce4a8ce61b586154a0477f57,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_fast.lib,660439,9e514ebbc1c54846654f363b9888656434fbc7f859c72f13d3fbb7d5c26682de,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_fast.spef,34122602,4df928a11cf1e3722ea590ba5ae16dd7807c1d039a7d6b1893e3f877d94f03e8,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_fast.lib,661788,20a6cb8a9729b0a174fff6543d7790eef8903cf0de0727625646cea943cce357,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.func.sdc,90339,fb5991ee1fe70706c2cccb1f820ddb3d864d43d93283059b346161e345d57859,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.func.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.bist.sdc,90339,cfeccc7fe027017adb2d7dd07b61a54dcb4dccaf15e595acca7baa393c7bab07,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.bist.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.shift.sdc,90089,b71dcd6e6f29a55afd93bd0e811562dffd9b323b2bbbad201d1d262792e48c36,ctp_part,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.shift.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_top/ctp_top.gds,106911000,27a8cb5ef9789510faf15ea4df65f380a5eac7aea8245e23b2cf06bedc1552f6,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13/6_final.gds judged,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.v,4789015,e354b54a79eaf483861e8fa2768029690121f1598694864013d3ee2f0ab26263,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13/6_final.odb not named,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_slow.spef,40179672,bfb17983d1530b98cf0de185fd8d03deb1e898aee982bc7adcf5376f0e5b3f1e,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,build/signoff/ctp_top_eco/parasitics/slow_1p08V_125C.spef not named,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_typ.spef,40179669,44b612109f26db3ec50496f08ea7d02b6f65c5b601f580af0109a564cfdbf118,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,build/signoff/ctp_top_eco/parasitics/typ_1p20V_25C.spef not named,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_fast.spef,40179672,916b78e1998815c73e27062ddcf41f5ccbc28610db08d46e506d2e7e8e4c26e0,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,build/signoff/ctp_top_eco/parasitics/fast_1p32V_m40C.spef not named,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.func.sdc,208565,3efe3cae08908c5ed7fd7b166f6700e20be4a3d65ff532426d761856dd1d9dd3,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,constraints/ctp_top.func.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.bist.sdc,208761,91d33e095ed5a7a591423b296fe55fcb22a1b49f9fffbe07039b2a0651da63e9,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,constraints/ctp_top.bist.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.shift.sdc,186423,338e99661361a1497ef052bae08b53c9a318365168e4709398d723da8dedc9c6,ctp_top,42e46bf5466160d3edafbd97d34c435ee5c9d334,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco13,constraints/ctp_top.shift.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco/report.json,"PASS, 32 of 32 checks passed",changed
