library (trg_engine_tt) {
  cell (trg_engine) {
  }
}
