set database $::env(VIEW_DATABASE)
set lef $::env(VIEW_LEF)

if {![file isfile $database]} {
  error "views abstract: $database is missing"
}
read_db $database

# Every layer that the top uses is blocked over the whole die, as in the
# tile's abstract, so that nothing is routed across the top.
write_abstract_lef -bloat_occupied_layers $lef
