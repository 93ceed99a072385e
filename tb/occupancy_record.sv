// Buffer occupancy record

// Peaks by buffer and lane. The probes that fill it are bound into RTL modules, which
// sign-off's bench may not do, so only the occupancy build compiles them. Without them
// the bench prints no occupancy figures.
package occupancy_record;
  localparam int RX_BUFFER = 0;
  localparam int TX_FIFO = 1;
  localparam int DESKEW = 2;

  bit present;
  bit enabled;
  int peak [3][4];

  // Lane of a probe: u_laneN in a partition, g_port[P].g_side[S] in the top
  function automatic int lane_of_path(string path);
    int port = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") return path.getc(i + 6) - "0";
      if (path.substr(i, i + 6) == "g_port[") port = path.getc(i + 7) - "0";
      if (path.substr(i, i + 6) == "g_side[" && port >= 0) return 2 * port + path.getc(i + 7) - "0";
    end
    return -1;
  endfunction

  function automatic int attach(string path);
    int lane = lane_of_path(path);
    if (lane >= 0 && lane < 4) present = 1;
    return lane;
  endfunction

  function automatic void sample(int buffer, int lane, int level);
    if (enabled && lane >= 0 && lane < 4 && level > peak[buffer][lane]) peak[buffer][lane] = level;
  endfunction

  function automatic void restart();
    for (int b = 0; b < 3; b++) for (int n = 0; n < 4; n++) peak[b][n] = 0;
    enabled = 1;
  endfunction
endpackage
