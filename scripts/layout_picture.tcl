# ---------------------------------------------------------------------------
# layout_picture.tcl  Write a placed or routed database as DEF
# ---------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
