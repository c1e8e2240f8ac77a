94e1d2b47e0b9a0a91dc040df63567ba14ba1537980e8645d5256e54bfb5d62f  final.def
a961359ecfd930ce26555fd9b6b0c4467a2ba2ed0a086ec1a7f819e7f19511de  final.v
8bbdcaf0e2ab01d94f6bba7f7eeaee1df148be7481dfa492cb69b1e600fd8362  synth.v
85f7518faaf1287e00e9fd2d1c23a19dd3f7f3cab89792128f61f4beababf2a6  views/lovech_bpu.lef
