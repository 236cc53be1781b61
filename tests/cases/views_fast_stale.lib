/* A fast model without scan_en and with csr_irq as an input, which the view check must reject */
library (amber_ofu_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  type ("csr_araddr") { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type ("csr_awaddr") { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type ("csr_bresp") { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  type ("csr_rdata") { base_type : array; data_type : bit; bit_width : 32; bit_from : 31; bit_to : 0; }
  type ("csr_rresp") { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  type ("csr_wdata") { base_type : array; data_type : bit; bit_width : 32; bit_from : 31; bit_to : 0; }
  type ("csr_wstrb") { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; }
  type ("pix_tdata") { base_type : array; data_type : bit; bit_width : 128; bit_from : 127; bit_to : 0; }
  type ("scan_in") { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type ("scan_out") { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type ("vec_tdata") { base_type : array; data_type : bit; bit_width : 64; bit_from : 63; bit_to : 0; }

  cell ("amber_ofu") {
    area : 16653.766;
    is_macro_cell : true;
    pin ("clk_core") { direction : input; }
    pin ("clk_ctrl") { direction : input; }
    pin ("csr_arready") { direction : output; }
    pin ("csr_arvalid") { direction : input; }
    pin ("csr_awready") { direction : output; }
    pin ("csr_awvalid") { direction : input; }
    pin ("csr_bready") { direction : input; }
    pin ("csr_bvalid") { direction : output; }
    pin ("csr_irq") { direction : input; }
    pin ("csr_rready") { direction : input; }
    pin ("csr_rvalid") { direction : output; }
    pin ("csr_wready") { direction : output; }
    pin ("csr_wvalid") { direction : input; }
    pin ("pix_tlast") { direction : input; }
    pin ("pix_tready") { direction : output; }
    pin ("pix_tvalid") { direction : input; }
    pin ("rst_core_n") { direction : input; }
    pin ("rst_ctrl_n") { direction : input; }
    pin ("vec_tlast") { direction : output; }
    pin ("vec_tready") { direction : input; }
    pin ("vec_tvalid") { direction : output; }
    bus ("csr_araddr") { bus_type : csr_araddr; direction : input; }
    bus ("csr_awaddr") { bus_type : csr_awaddr; direction : input; }
    bus ("csr_bresp") { bus_type : csr_bresp; direction : output; }
    bus ("csr_rdata") { bus_type : csr_rdata; direction : output; }
    bus ("csr_rresp") { bus_type : csr_rresp; direction : output; }
    bus ("csr_wdata") { bus_type : csr_wdata; direction : input; }
    bus ("csr_wstrb") { bus_type : csr_wstrb; direction : input; }
    bus ("pix_tdata") { bus_type : pix_tdata; direction : input; }
    bus ("scan_in") { bus_type : scan_in; direction : input; }
    bus ("scan_out") { bus_type : scan_out; direction : output; }
    bus ("vec_tdata") { bus_type : vec_tdata; direction : output; }
  }
}
