library (trg_top_tt) {
  cell (trg_top) {
  }
}
