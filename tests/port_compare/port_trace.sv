// Record of the output ports of nrfe_top and of its four partitions at every clock edge.
module port_trace;

  string  trace_name;
  int     trace = 0;
  longint pixel_edges = 0;
  longint apb_edges = 0;

  // Hex where every bit is known, X or Z where no bit is, else one character a bit
  function automatic string field(logic [31:0] value, int width);
    string text;
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 32'd1);
    if (!$isunknown(value & mask)) return $sformatf("%0h", value & mask);
    text = "";
    for (int index = width - 1; index >= 0; index--) begin
      case (value[index])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "Z"};
        default: text = {text, "X"};
      endcase
    end
    for (int index = 1; index < width; index++)
      if (text[index] != text[0]) return {"'b", text};
    return text.substr(0, 0);
  endfunction

  function automatic string partition(logic cfg_valid, logic out_valid, logic out_line_start, logic [29:0] out_pixel,
                                      logic cfg_ready, logic [31:0] cfg_rdata, logic cfg_error, logic [1:0] scan_out);
    return $sformatf(" %s %s %s %s %s %s %s %s", field(cfg_valid, 1), field(out_valid, 1), field(out_line_start, 1),
                     field(out_pixel, 30), field(cfg_ready, 1), field(cfg_rdata, 32), field(cfg_error, 1),
                     field(scan_out, 2));
  endfunction

  // HEADER
  // Inputs that decide whether a port is defined (scan_en, cfg_valid and the
  // APB request) are recorded beside the outputs.
  initial begin
    string names;
    if (!$value$plusargs("port_trace=%s", trace_name)) begin
      $error("port_trace: no +port_trace=FILE");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $error("port_trace: cannot write %s", trace_name);
      $finish;
    end
    names = "scan_en view_a_valid view_a_line_start view_a_pixel view_b_valid view_b_line_start view_b_pixel scan_out";
    for (int camera = 0; camera < 4; camera++)
      names = {names, $sformatf(" u_camera%0d.cfg_valid u_camera%0d.out_valid u_camera%0d.out_line_start", camera, camera,
                                camera),
               $sformatf(" u_camera%0d.out_pixel u_camera%0d.cfg_ready u_camera%0d.cfg_rdata", camera, camera, camera),
               $sformatf(" u_camera%0d.cfg_error u_camera%0d.scan_out", camera, camera)};
    $fdisplay(trace, "PORTS P %s", names);
    $fdisplay(trace, "PORTS A presetn psel penable pwrite prdata pready pslverr");
  end

  // PIXEL CLOCK
  // Sampled in the edge's own time step, before the flops update, so a line
  // holds what a register on that edge captures. Edges count from 1.
  always @(posedge nrfe_tb.dut.pix_clk) begin
    if (trace != 0) begin
      pixel_edges++;
      $fdisplay(trace, "P %0d %s %s %s %s %s %s %s %s%s%s%s%s", pixel_edges,
                field(nrfe_tb.dut.scan_en, 1),
                field(nrfe_tb.dut.view_a_valid, 1), field(nrfe_tb.dut.view_a_line_start, 1),
                field(nrfe_tb.dut.view_a_pixel, 30),
                field(nrfe_tb.dut.view_b_valid, 1), field(nrfe_tb.dut.view_b_line_start, 1),
                field(nrfe_tb.dut.view_b_pixel, 30),
                field(nrfe_tb.dut.scan_out, 9),
                partition(nrfe_tb.dut.u_camera0.cfg_valid, nrfe_tb.dut.u_camera0.out_valid,
                          nrfe_tb.dut.u_camera0.out_line_start, nrfe_tb.dut.u_camera0.out_pixel,
                          nrfe_tb.dut.u_camera0.cfg_ready, nrfe_tb.dut.u_camera0.cfg_rdata,
                          nrfe_tb.dut.u_camera0.cfg_error, nrfe_tb.dut.u_camera0.scan_out),
                partition(nrfe_tb.dut.u_camera1.cfg_valid, nrfe_tb.dut.u_camera1.out_valid,
                          nrfe_tb.dut.u_camera1.out_line_start, nrfe_tb.dut.u_camera1.out_pixel,
                          nrfe_tb.dut.u_camera1.cfg_ready, nrfe_tb.dut.u_camera1.cfg_rdata,
                          nrfe_tb.dut.u_camera1.cfg_error, nrfe_tb.dut.u_camera1.scan_out),
                partition(nrfe_tb.dut.u_camera2.cfg_valid, nrfe_tb.dut.u_camera2.out_valid,
                          nrfe_tb.dut.u_camera2.out_line_start, nrfe_tb.dut.u_camera2.out_pixel,
                          nrfe_tb.dut.u_camera2.cfg_ready, nrfe_tb.dut.u_camera2.cfg_rdata,
                          nrfe_tb.dut.u_camera2.cfg_error, nrfe_tb.dut.u_camera2.scan_out),
                partition(nrfe_tb.dut.u_camera3.cfg_valid, nrfe_tb.dut.u_camera3.out_valid,
                          nrfe_tb.dut.u_camera3.out_line_start, nrfe_tb.dut.u_camera3.out_pixel,
                          nrfe_tb.dut.u_camera3.cfg_ready, nrfe_tb.dut.u_camera3.cfg_rdata,
                          nrfe_tb.dut.u_camera3.cfg_error, nrfe_tb.dut.u_camera3.scan_out));
    end
  end

  // APB CLOCK
  always @(posedge nrfe_tb.dut.pclk) begin
    if (trace != 0) begin
      apb_edges++;
      $fdisplay(trace, "A %0d %s %s %s %s %s %s %s", apb_edges, field(nrfe_tb.dut.presetn, 1),
                field(nrfe_tb.dut.psel, 1), field(nrfe_tb.dut.penable, 1), field(nrfe_tb.dut.pwrite, 1),
                field(nrfe_tb.dut.prdata, 32), field(nrfe_tb.dut.pready, 1), field(nrfe_tb.dut.pslverr, 1));
    end
  end

  // END OF RUN
  // Written only when the run reaches $finish, so a crashed or killed run
  // leaves a trace without this line.
  final begin
    if (trace != 0) begin
      $fdisplay(trace, "END %0d %0d", pixel_edges, apb_edges);
      $fclose(trace);
    end
  end

endmodule

bind nrfe_tb port_trace u_port_trace ();
