fbe6020882ff0654dd00e937184938563c2cda77ba658d7b841f7ca9253be7ff  hermippe.def
0db18c34471b27c8afdba943143c23bf6c44f131197e7c7712256c7469663f0e  hermippe.fast.spef
a426314337874871326c369677cad9e772535b76fcebfac90a52f6f398b1425a  hermippe.gds
8b2a4d54219e6389f19a5e3802ad4a318502437676e8446b0557b77062296877  hermippe.odb
efce17f9dd7b215c091a8d826ce2ee4fd6a68ee397490ef50d787632220caf13  hermippe.pg.v
e8ea6b99b09962050336e28d2ff212bbf57c4d8f2ae60a576f210cda27135185  hermippe.slow.spef
e5452f9c50f34bb2e58d829c237ea2bf2aa4d875fe7ab96c7a0f799d8ec3063b  hermippe.typ.spef
2363783b2bcba4834199597d76d25ee102a1b69824196e97d9ceac11a44908ba  hermippe.v
