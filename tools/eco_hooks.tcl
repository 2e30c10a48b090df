# ECO netlist commands of the place-and-route tool

# Take on the patched scan netlist, keeping every cell of the layout that
# still serves; the new cells stand near their loads, not yet legal
proc take_eco_netlist {netlist} {
    set changed [update_netlist $netlist]
    puts "The netlist update changed the pins of $changed nets"
}
