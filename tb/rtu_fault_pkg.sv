package rtu_fault_pkg;

  // stuck bit planted by the bench, read by the macro models
  int fault_macro = -1;
  int fault_address = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  function automatic int find(string text, string pattern, int start);
    for (int i = start; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

  // The BIST index is taken from the instance path, because every copy of a
  // macro model is the same module. Netlists may flatten the lane, so only
  // the instance names are matched, never the separators between them.
  function automatic int macro_index(string path);
    int lane_at;
    int lane;
    string digit;
    if (find(path, "u_ray_store_lo", 0) >= 0) begin
      return 0;
    end
    if (find(path, "u_ray_store_hi", 0) >= 0) begin
      return 1;
    end
    lane_at = find(path, "u_lane", 0);
    if (lane_at < 0 || lane_at + 6 >= path.len()) begin
      return -1;
    end
    digit = path.substr(lane_at + 6, lane_at + 6);
    if (digit != "0" && digit != "1" && digit != "2" && digit != "3") begin
      return -1;
    end
    lane = digit.atoi();
    if (find(path, "u_stack", lane_at) >= 0) begin
      return 2 + 3 * lane;
    end
    if (find(path, "u_trail", lane_at) >= 0) begin
      return 3 + 3 * lane;
    end
    if (find(path, "u_ray", lane_at) >= 0) begin
      return 4 + 3 * lane;
    end
    return -1;
  endfunction

  function automatic logic [255:0] read_word(int index, int address, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (index >= 0 && index == fault_macro && address == fault_address) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

endpackage
