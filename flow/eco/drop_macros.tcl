# Release 1.4's routed DEF without the instances of DROP_MASTERS, for designs whose views lack those
# macros (the derivative W256 has no 256x128 staging macro); pins, rows and die stay

foreach lef $::env(DROP_LEFS) {
    read_lef $lef
}
read_def $::env(DROP_DEF)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(DROP_MASTERS)} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "drop macros: no instance of $::env(DROP_MASTERS)"
}
puts "drop macros: $removed instances of $::env(DROP_MASTERS) removed, [llength [$block getBTerms]] pins and [llength [$block getRows]] rows kept"

write_def $::env(DROP_OUTPUT)
