e48f6c4c34263c416f2d2fa1bc2beebb8369071b6834072e0f40d5072f407cec  link_group/def
a2f0066e0c23402c2d958699f8588c398da421543ed42f68a89165e8f493d615  link_group/netlist
a7f015651937ad8d2dd8fd5c8cdecdaed84d22825fedb09156234d9833353c22  link_group/synth
2e96caf60daf8a47c0f93811d5055dfbe1af63956be5c3ec7a4bbeadfccca989  link_group/start_def
ac58ffa55eb68872bd7955968efd56eca8894f5882f193801d9faa6f489f3de4  sunangel_fe/def
62128d381d8ced0bf295547ccceed677ce9ba8013c0c3a1cc4245e7512f0e296  sunangel_fe/netlist
1b9596cac9580e09194e70026d6f187e45c5615e0fec8126b60333d692b98c54  sunangel_fe/synth
16304fc73dd8d0a4b98fc1260320958ebd75f6239fe1e2c2e2305c7d4773d183  sunangel_fe/routed_def
ce7986def3a013da24129894e1c9203114079136624f8f972841b3d748ba1c42  sunangel_fe/routed_netlist
