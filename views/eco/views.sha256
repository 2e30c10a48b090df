2b5c27694a40c4556aa4e5b928f433b2aaf3f8f723b0bbde1f461da3a69dae52  hermippe.def
601a55c442d44e58255e04eb30729d064b1cf29d570f380c8dc9f8ce275dfe39  hermippe.fast.spef
6a1d3a0aacf866298a55397e55733f7fecbfe936927f4b641385ff4ef3022c7d  hermippe.gds
cf34ecca1fc9618fcf20ef63a6b7e9e387886e587ce5c2cbc3f3feb5dadb12a0  hermippe.odb
3d2a34a77faeb10638aaaa1b0f1a8a2fb2b90645510c04506f70d9c4ddef10d1  hermippe.pg.v
cd2a96bc80d37a1d4acc8aa221a981359535a7a72ec44efeebb877b582a0aaee  hermippe.slow.spef
60656e824ecf025532a7ae992738582c47c40e5606075e4ab45fd2156046459a  hermippe.typ.spef
e17c516ed34642a9db3d4f341985eb02444b5cee3a0620f9b1a9700c71b5a25b  hermippe.v
