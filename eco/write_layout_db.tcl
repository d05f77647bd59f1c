# Alkaid-ROB database of the ECO layout

foreach lef $::env(ECO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
write_db $::env(ECO_DB_OUT)
