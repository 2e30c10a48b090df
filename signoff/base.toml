# Base revision
design = "design.json"
