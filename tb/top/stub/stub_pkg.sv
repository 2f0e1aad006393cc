package stub_pkg;

  class frame_bytes;
    byte unsigned data[$];
  endclass

  class frame_queue;
    frame_bytes items[$];
  endclass

  frame_queue received [8];      // from the receive MAC, FCS kept
  frame_queue to_send [8];       // after the bus

  function automatic frame_queue received_queue(int port);
    if (received[port] == null) received[port] = new();
    return received[port];
  endfunction

  function automatic frame_queue send_queue(int port);
    if (to_send[port] == null) to_send[port] = new();
    return to_send[port];
  endfunction
  int rx_ok_count [8];
  int tx_ok_count [8];

  // SRAM requests from the register side
  logic [55:0] write_queue[$];   // {address, data}
  int          writes_done = 0;
  bit          probe_request = 0;
  logic [19:0] probe_address;
  logic [35:0] probe_data;

endpackage
