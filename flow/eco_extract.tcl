# ---------------------------------------------------------------------------
# eco_extract.tcl   Parasitics of a routed database for one ECO round
# ---------------------------------------------------------------------------
#
# ECO_DB_IN   routed database
# ECO_SPEF    parasitics written
#
# Extraction runs in a session of its own and nothing is written back to the
# database: extract_parasitics reorders the wires in memory and drops the
# detailed router's patches, and a database repaired and routed again in the
# same session carried that damage (R06: 22,211 M2 minimum-area misses at
# sign-off; an incremental detailed route on it started at 997,622
# violations).

source flow/common.tcl

foreach name {ECO_DB_IN ECO_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_extract: $name is not set"
    }
}

read_physical_views
read_db $::env(ECO_DB_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
