file,bytes,sha256,level,commit,tree,results,sources,signoff_report,signoff_verdict,release_1.4
ctp_part/ctp_part.gds,49044194,7a3ff85da0f1362d818e6bfd2dd03207e7deb58a4b5115c1aee28f16762b1405,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part.lef,108554,645b9bf6749387a61295b47e5ee9d3ea73cafc8c9c04cd26ce89239de0b76559,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part.lef not named; build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.gds judged,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.v,4967041,14c67898c6f242490968bba47a86493e812dce453d8de5f4d13017887e75fcd2,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/6_final.odb not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_slow.lib,654682,2308aea1d8712d6db3f4db987d15c59bb1475126a9db59306549baaa57681b38,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_slow.spef,34122604,945930ebf01123816cd9f0ef55b781acd4332838b376328898a55b594474d8c4,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_slow.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_slow.lib,656112,019b4c71ef2d4feb2a0c8489d89f6e868f6186040b19d58bafa000ee8587fd2d,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_slow.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_typ.lib,658617,39e53d4a4d12393b57259a362d1b7a491d259f826ca944080c4384d5666b1c34,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_typ.spef,34122601,fded6469850ea7b8713c2e1ac7466554bfc89ded4a5359eb4848d05b52d9e6c9,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_typ.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_typ.lib,660063,ca22a653a8f9e6b192ac5041eee0b430176c237fce4a8ce61b586154a0477f57,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_typ.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_fast.lib,660439,9e514ebbc1c54846654f363b9888656434fbc7f859c72f13d3fbb7d5c26682de,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part_fast.spef,34122604,f7b7d3ee05bc884deb334d019bd4ec321f0dad9d821d066470fb22b322ca0a5b,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_fast.spef not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",changed
ctp_part/ctp_part_shift_fast.lib,661788,20a6cb8a9729b0a174fff6543d7790eef8903cf0de0727625646cea943cce357,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,build/ctp_part/results/ihp-sg13g2/ctp_part/base/ctp_part_shift_fast.lib not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.func.sdc,90339,fb5991ee1fe70706c2cccb1f820ddb3d864d43d93283059b346161e345d57859,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.func.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.bist.sdc,90339,cfeccc7fe027017adb2d7dd07b61a54dcb4dccaf15e595acca7baa393c7bab07,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.bist.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_part/ctp_part.shift.sdc,90089,b71dcd6e6f29a55afd93bd0e811562dffd9b323b2bbbad201d1d262792e48c36,ctp_part,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_part/results/ihp-sg13g2/ctp_part/base,constraints/ctp_part.shift.sdc judged; constraints/ctp_part.common.sdc not named,build/signoff/ctp_part/report.json,"PASS, 30 of 30 checks passed",same checksum
ctp_top/ctp_top.gds,100630270,063f6c599e448a88cfe4eeb6adc18c585be59beda0f659b705791c03b1c8b384,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14/6_final.gds judged,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.v,4788992,c246c825320d267c0c1d7c3c2b9a5b8b669c3633fab7c5c8e62d70da4ee9413d,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14/6_final.odb not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",same checksum
ctp_top/ctp_top_slow.spef,40142551,af4d010cae382d831220d68fff38da071ac97c138ac642c669be0b4a96e254c7,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/signoff/ctp_top_eco14/parasitics/slow_1p08V_125C.spef not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_typ.spef,40142548,d5587d01350e2fcba4b614bd18fdd7f371a0c52ff0aed0fe40658338ce7d1462,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/signoff/ctp_top_eco14/parasitics/typ_1p20V_25C.spef not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top_fast.spef,40142551,b024d4d2a19e68f2c30aa0f74292cd1f12086028283a87533e165f3e34d79b8c,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,build/signoff/ctp_top_eco14/parasitics/fast_1p32V_m40C.spef not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.func.sdc,209185,1a653edbe4ed982355b557e5b5e4289d309245d4c1fb153806d8f661f2371852,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,constraints/ctp_top.func.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.bist.sdc,209381,bde26e7fb81d1c7d137330c0b57face58264e3c934c4e0db65eb6bbe65220813,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,constraints/ctp_top.bist.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
ctp_top/ctp_top.shift.sdc,187045,59898a04c98cf41709f6b803d945a49bf92b1db8a74bdc5210c1987687295b94,ctp_top,783bae3173745604af4407c43aa476814d931c13,clean,build/ctp_top/results/ihp-sg13g2/ctp_top/eco14,constraints/ctp_top.shift.sdc judged; constraints/ctp_top.common.sdc not named,build/signoff/ctp_top_eco14/report.json,"PASS, 32 of 32 checks passed",changed
