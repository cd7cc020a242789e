# revision A's cover leaves two of the grade's demapper and S0 read registers at the west edge just past the
# reach, so the cover aims closer to it, with the same 40 clusters
set spare_cover_aim 290.0
