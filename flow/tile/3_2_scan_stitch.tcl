# fpa_tile scan chains

source flow/common/scan.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)

read_db $build/3_1_global_place.odb

# Stitch the chains by location
scan_stitch $tile_scan_chains scan_in scan_out $tile_scan_band

write_db $build/3_2_scan_stitch.odb
