library (tcc_slice_slow) {
  cell (tcc_slice) {
    area : 13662.3 ;
  }
}
