# Writes the DEF that scripts/layout_png.py draws
# Filler and tap cells would cover the rows in one colour, so they are left
# out of the picture.
read_db $::env(PNG_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match *__fill_* $master] || [string match *__decap_* $master] || [string match *__tapvpwrvgnd_* $master] } {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(PNG_DEF)
