# Scan flops

# Swap every flop for its scan twin and tie its scan enable to the scan_en pad. Until the chains are
# stitched by location after the first global placement, each scan input reads its own flop's output.
set block [ord::get_db_block]
set db [ord::get_db]

proc pad_core_net {port} {
    upvar block block
    foreach inst [$block getInsts] {
        if {[regexp "^pad_\\d\\d_${port}\\." [$inst getName]]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    utl::error FLW 941 "The pad of $port is not in the netlist."
}

set scan_enable [pad_core_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] -> kind]} continue

    # Rebuild the flop under its own name, since odb swaps only masters with the same pins
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_s$kind] $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_out"]
        $output connect $net
    }
    [$flop findITerm SCD] connect $net
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
