// Testbench shared state

package margaret_mfnr_bench_pkg;

  // case folder that the stream sources load from
  string case_folder;

endpackage
