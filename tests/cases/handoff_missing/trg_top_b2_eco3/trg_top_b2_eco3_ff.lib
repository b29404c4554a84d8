library (trg_top_ff) {
  cell (trg_top) {
  }
}
