read_db $::env(VIEWS_DB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the chip crosses it on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/incheon_qtr.lef
