# Writes the DEF that scripts/layout_png.py draws
read_db $::env(PNG_DB)
write_def $::env(PNG_DEF)
