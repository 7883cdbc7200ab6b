e07816db5a90de1a59ad382789169d4b3fa8ad84d270a9e2669b9b48d5b6eb18  link_group/def
7fa38b3b8be22e5c1443937f389bb1c1a3d5d0eaad346c0b3da92dd5902bb80f  link_group/netlist
25e8c7b2a0eb28cc80087e8ba48002cf46277fd51969a3463f37296d63fd1ffc  link_group/synth
9ac4c4836b35a53f5833f4e76e63681fcec965bf41ee94410b53a592c3eee91a  link_group/start_def
cac4ee2655db07082dfe71cad09a2a941817bf3e62c7551877fc04a932a87d57  sunangel_fe/def
ae785a5d003db049b73683467f8c29b56220b97f369329e010efc54d36436e06  sunangel_fe/netlist
8f02f013f65dcf2ba38aeaf133fc2bf3915734b1d5c066e549fed7717ca3fd3e  sunangel_fe/synth
4124f617e1292df88200b174332d24b6dd4b32ff9745722feb1d13a35fa105ea  sunangel_fe/routed_def
f23d2df7678fe1958d3f3df4f8005245a5d8d5d9cb2f85cc42e792e817025017  sunangel_fe/routed_netlist
