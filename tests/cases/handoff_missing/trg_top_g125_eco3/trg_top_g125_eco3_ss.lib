library (trg_top_ss) {
  cell (trg_top) {
  }
}
