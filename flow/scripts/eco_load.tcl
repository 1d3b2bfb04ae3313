# Database of a spliced DEF

# Read the technology, the cells and the banks
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the layout and write the database
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(ECO_FINAL_DB)
