source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# mirror-safe tracks
# M4 to M7 are laid half a pitch in from the origin. A block of whole pitches then keeps its tracks
# on the same lines when it is mirrored, which the platform's quarter-pitch offsets do not.
set block [ord::get_db_block]
foreach layer_name {M4 M5 M6 M7} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
}
make_tracks M4 -x_offset 0.018 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.024 -y_pitch 0.048
make_tracks M6 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.032 -y_pitch 0.064
make_tracks M7 -x_offset 0.032 -x_pitch 0.064 -y_offset 0.032 -y_pitch 0.064
