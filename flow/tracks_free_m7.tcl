# M7 TRACKS
# Of every three M7 tracks the top routes on two; the third, at 0.144 um plus
# a multiple of 0.192 um, stays free over the whole outline for the chip's
# buses that pass over the block.
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m7]
make_tracks M7 -x_offset 0.016 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
