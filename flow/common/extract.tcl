# Parasitic extraction

# Extract the layout into a SPEF and time each corner on it
# Extraction drops the router's patches from the database in memory, so the database is
# written before it, and nothing is routed after it in the same session. The kit's rules
# hold one set of coefficients, so one SPEF serves every corner.
proc extract_spef {spef {corners {}}} {
  global asap7_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
  write_spef $spef
  read_spef_corners $spef $corners
}

proc read_spef_corners {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
