library (trg_engine_ss) {
  cell (trg_engine) {
  }
}
