a9be4a2dd6ef4d055ed5e7b14b13782fbc4b10246df4d090a5bb73b42554ad61  hermippe.def
2c70b3ec404445d40469398200c0df4414751c20e8e82b05d02daf1e4e528310  hermippe.gds
1c10af2a60e9d18d776c71172383b0d83defb266920f576cb841b2e23af9a6d4  hermippe.odb
f8fa73a397f90c96bec8a62215823cb07df22134cd9685b1f715613be97b46f5  hermippe.pg.v
d391b2b734156890ba8fbebaa5467fbcccb6e2d7c1a28a6148ef71df74688604  hermippe.v
