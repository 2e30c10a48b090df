1de96ccf64b52e74878afbee7127e4b890479884ab398d9c0cc80b8d4aca1038  hermippe.slow.spef
4d6d30a842ac92e353c04b641b1e7ce448d5586c77b66a14bad7cc0b747cba7c  hermippe.typ.spef
a8056502eb2a4ec2e3d3afaabf05c9b51785e7d0065818a433ce8d9099deabf8  hermippe.fast.spef
833c45da6fc30a11a5dd1227162dd36be9166af731df4af90ce0e9bab33186f5  hermippe.slow.lib
ef193dd3eefab073906146620ae3d708e25ebf6bcd7c6b75727574a0f7b919cb  hermippe.typ.lib
b708cb00e47cf5190527fabbf90812fcb12a956eb87804433675d732e958ae3f  hermippe.fast.lib
5372feaea5b699150a717583d3c34e0e5ffd53c53034e57b1ecd539af8a7520d  hermippe.rev0_1_3.slow.lib
343eb6435e1bd4c4a802050cffa7ded562ffd063a7d4df4c664e393e479699c1  hermippe.rev0_1_3.typ.lib
8d82cd2fd90a2875b7b9b88ccaa8aa35d5616489ecba2ef0d00fffd3b0cf2690  hermippe.rev0_1_3.fast.lib
4888c0d976adf7fee936b8b05420a61f7c40ff28bdbd64785bdb18d894b6bfb1  hermippe.func.slow.sdc
3d595051c95736348f4b8c11ffeb446b80ab7304593d0863d2e004d1d0632b61  hermippe.func.typ.sdc
fd8152fc859f5a1759e1aee5318e7bdcfc6c67b2f34ee2ad0641c373705bb291  hermippe.func.fast.sdc
7f62110171cde49d662f7722773dbb14bde995ac3446374a2df839a361771a39  hermippe.scan_shift.slow.sdc
a756ca637ea8299175ebf1bb4d5091dd4cf96024e62a3e9037597810ea961e1b  hermippe.scan_shift.typ.sdc
7009c8a4f184432981333ae2ba7083311babfb0516e4923c2b661cb760be40c4  hermippe.scan_shift.fast.sdc
7489707b05eae59127988a8dbc93d2563d115fd10b5168fb277960e1a729a4f0  hermippe.rev0_1_3.func.slow.sdc
870861665ac01db168cd78cef7c2b30e47ed82374a42d4cff59bbfb1b6cc3e7a  hermippe.rev0_1_3.func.typ.sdc
e268b3111b65fd22ba61815d31b199e90e5299a98791e753807919b4f89939e3  hermippe.rev0_1_3.func.fast.sdc
a79412a8c05345d5c37396b9b32a1cb45276b5d37149fa5d3d02db712a8d6740  hermippe.rev0_1_3.scan_shift.slow.sdc
80decf2ae708a45a51b6fb4c916cda656c4d4e45edbc180287f10402e3823512  hermippe.rev0_1_3.scan_shift.typ.sdc
620c650afff08800380ca4bc3a51178e8a8083efd249a3c6e3975999cd45e508  hermippe.rev0_1_3.scan_shift.fast.sdc
