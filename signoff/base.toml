# Base revision
design = "design.json"

# Compare the committed views with the ones just built
# The large views are not kept in the repository: their checksums are.
[[rebuilt]]
committed = "views/base/hermippe.lef"
built = "build/views/base/hermippe.lef"

[[rebuilt]]
committed = "views/base/hermippe.*.lib"
built = "build/views/base/hermippe.*.lib"

[[rebuilt]]
committed = "views/base/hermippe.*.sdc"
built = "build/views/base/hermippe.*.sdc"

[[rebuilt]]
committed = "views/base/views.sha256"
built = "build/views/base/views.sha256"
