// Workload port recorder

module port_recorder;

  timeunit 1ps;
  timeprecision 1ps;

  string file_name;
  int    file = 0;

  // Port order shared with the replay
  wire [105:0] inputs = {tb_separator.core_clk, tb_separator.core_rst_n, tb_separator.smp_valid,
                         tb_separator.smp_data, tb_separator.smp_last, tb_separator.res_ready,
                         tb_separator.ahb_hclk, tb_separator.ahb_hresetn, tb_separator.ahb_hsel,
                         tb_separator.ahb_haddr, tb_separator.ahb_htrans, tb_separator.ahb_hwrite,
                         tb_separator.ahb_hsize, tb_separator.ahb_hwdata, tb_separator.ahb_hready,
                         tb_separator.scan_en, tb_separator.test_mode, tb_separator.scan_in};
  wire [81:0] outputs = {tb_separator.smp_ready, tb_separator.res_valid, tb_separator.res_data,
                         tb_separator.res_last, tb_separator.ahb_hreadyout, tb_separator.ahb_hresp,
                         tb_separator.ahb_hrdata, tb_separator.scan_out};

  initial begin
    if ($value$plusargs("port_record=%s", file_name)) begin
      file = $fopen(file_name, "w");
      if (file == 0) begin
        $fatal(1, "port recorder: cannot write %s", file_name);
      end
      $fwrite(file, "0 %0d %h\n", $time, inputs);
    end
  end

  // Write every input change, and the outputs at every rising clock edge,
  // where the testbench samples them too
  always @(inputs) begin
    if (file != 0) begin
      $fwrite(file, "0 %0d %h\n", $time, inputs);
    end
  end

  always @(posedge tb_separator.core_clk or posedge tb_separator.ahb_hclk) begin
    if (file != 0) begin
      $fwrite(file, "1 %0d %h\n", $time, outputs);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

bind tb_separator port_recorder u_port_recorder ();
