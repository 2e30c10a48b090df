28675f452c0c58aaa59acf56c385ef468d22cbc8f3a39c5967afb572a6fcd531  hermippe.slow.spef
f24634e48b4305932045f6aaf4b3179f70eee3b1cd32e4130e8f6df02eee7cdf  hermippe.typ.spef
08544d3d101b70a202217208d0d12591e85da397f75cb61dff7aa94023fb8d6c  hermippe.fast.spef
9909022106dc482a14cac2422edd35cf79ac93026bae5e3c29e1897321ca493b  hermippe.slow.lib
c939528211df8999e6cdd113127073c669b1be73492612a61dd9a47cc3a7459c  hermippe.typ.lib
5174381848e4572c65970de8039337d0798799ce3ea6db2477fbf4d88d5648eb  hermippe.fast.lib
a55ecb611d578eadd385ddc0ed9b60ee28d86ead0d2f75d85600a52df3eca3b8  hermippe.rev0_1_4.slow.lib
a4d08a53ff37b0079ef35428c3cf5ac7cd520c7f5f8b0365be5c38b3e6d8442b  hermippe.rev0_1_4.typ.lib
150d9b41126db8eb469751ceffbc50e4aa51d24a79bf1f855e39527b7ce99d32  hermippe.rev0_1_4.fast.lib
53d57125b3cf4d1d784e630b9e7b7d0e1fa677d5c4fc2359b8d715e7477a32a9  hermippe.func.slow.sdc
51c3b63d9cffdb42290f41ad5b4aa2209c71da72e6440892d095136db436bf71  hermippe.func.typ.sdc
50ab61d2bac1f3c0e4532ed472a088412c90e45a8665965418c8f9215450aaf4  hermippe.func.fast.sdc
8ee73836b606306edb1dd4da6e59f3055b43843d5451d67bfaf1ad68f94c4e9b  hermippe.scan_shift.slow.sdc
dd01a36fa6c94bbf756433634d20e339eb3a48abf87f1ec833aa9b82353fc95e  hermippe.scan_shift.typ.sdc
749d62476aaa1a7f6e0930cfa891adf22177fb1f069e1d4eb4ecbe157b04bca2  hermippe.scan_shift.fast.sdc
9efeb18503a776922150260f9202a169a0069822b790796acf1bed87ec267b74  hermippe.rev0_1_4.func.slow.sdc
b23df87bcdc3f53aa7801f8e6d3b7511d689adf1cb17b19855e726f164e0bf51  hermippe.rev0_1_4.func.typ.sdc
5b7c4f51d5bf07a31b586cefcabd5e93b18d813c39f7c7b77997699f31fad83a  hermippe.rev0_1_4.func.fast.sdc
20fc063ad3a942634a68861a03f0676a49a61eeb94ab8683704b038b3d3126a3  hermippe.rev0_1_4.scan_shift.slow.sdc
e1fac5d5724957aec121800679a20afc71268a222afe10bcaf2973cab4b6caf4  hermippe.rev0_1_4.scan_shift.typ.sdc
596aa8f9aed2fe3b0ac8c9fef5b238d275aa414e29a3fd2e6644f4d22804a50a  hermippe.rev0_1_4.scan_shift.fast.sdc
