// Coverage file writer

module coverage_writer;
  import "DPI-C" function void release_coverage_write();

  // write the counts while the model still exists
  final release_coverage_write();
endmodule

bind tb_top coverage_writer coverage_writer ();
