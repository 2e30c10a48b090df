7e47960c1fc41668941e6157159994ad1a28a814821b71b304a7443f9ed3d57d  hermippe.def
199453a42fc811eec21e4c7ca7d255d3318d3acfd0ec480a256ed8ed3abcfcce  hermippe.gds
80be8fe92dfd980bd91a8b213c1ea1c7cc190b5033bf455ac3cafbb64746226c  hermippe.odb
6d841eeaa5692f72a94c660b9c03cae6242e31fe0d1c6d4100f3995d301a3445  hermippe.pg.v
c135410f9a4b5ceec62853774464d732cbc151a643db2878b58b1b1088030a02  hermippe.v
