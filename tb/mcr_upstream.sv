// Upstream port of the ingress link, with a packet source
`timescale 1ns/1ps

module mcr_upstream
  import mcr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_credit,
  output logic         in_valid,
  output logic [1:0]   in_vc,
  output logic         in_head,
  output logic         in_tail,
  output logic [2:0]   in_len,
  output logic [7:0]   in_mask,
  output logic [127:0] in_data
);

  // Settings
  int  idle_percent;
  bit  interleave;
  bit  alternate;
  bit  garbage;
  bit  hold;
  bit  pause [4];
  bit  e3_flit;
  int  e3_vc;

  // Packet source: keeps every VC in source_vcs at source_depth packets
  bit         source_on;
  logic [3:0] source_vcs;
  int         source_depth;
  int         source_len_min;
  int         source_len_max;
  int         source_fanout;
  int         source_mask_zero_percent;
  logic [7:0] source_branches;
  int         unicast_next [4];

  // State
  packet_t queue [4][$];
  packet_t open_packet [4];
  int      open_flit [4];
  int      open_left [4];
  int      credits [4];
  int      current_vc;
  int      cycle;
  int      release_edge;
  longint  flits_sent;
  longint  packets_sent;
  int      seed;
  bit      seeded;

  initial begin
    idle_percent = 0;
    interleave = 0;
    alternate = 0;
    garbage = 1;
    hold = 0;
    e3_flit = 0;
    e3_vc = 0;
    source_on = 0;
    source_vcs = 4'hF;
    source_depth = 3;
    source_len_min = 0;
    source_len_max = 7;
    source_fanout = 4;
    source_mask_zero_percent = 0;
    source_branches = 8'hFF;
    for (int v = 0; v < 4; v++) begin
      open_flit[v] = 0;
      open_left[v] = 0;
      credits[v] = 0;
      unicast_next[v] = 0;
      open_packet[v] = '0;
      pause[v] = 0;
    end
    current_vc = -1;
    cycle = 0;
    release_edge = -1;
    flits_sent = 0;
    packets_sent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seeded = 0;
    drive_idle();
  end

  function automatic void drive_idle();
    in_valid = 1'b0;
    if (garbage) begin
      in_vc = 2'($urandom);
      in_head = 1'($urandom);
      in_tail = 1'($urandom);
      in_len = 3'($urandom);
      in_mask = 8'($urandom);
      in_data = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      in_vc = 2'b0;
      in_head = 1'b0;
      in_tail = 1'b0;
      in_len = 3'b0;
      in_mask = 8'b0;
      in_data = 128'b0;
    end
  endfunction

  // Reset goes with the core: credits and packets on the link are forgotten
  always @(negedge rst_n) begin
    release_edge = -1;
    current_vc = -1;
    for (int v = 0; v < 4; v++) begin
      credits[v] = 0;
      open_left[v] = 0;
    end
    drive_idle();
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      release_edge = -1;
    else if (release_edge < 0)
      release_edge = cycle;
  end

  // Masks
  function automatic logic [7:0] fanout_mask(input int fanout, input logic [7:0] allowed);
    logic [7:0] mask;
    int count;
    int pick;

    mask = 8'b0;
    count = 0;
    for (int b = 0; b < 8; b++)
      count += allowed[b];
    if (fanout > count)
      fanout = count;
    for (int n = 0; n < fanout; n++) begin
      pick = $urandom_range(count - n - 1);
      for (int b = 0; b < 8; b++)
        if (allowed[b] && !mask[b]) begin
          if (pick == 0) begin
            mask[b] = 1'b1;
            break;
          end
          pick--;
        end
    end
    return mask;
  endfunction

  function automatic logic [7:0] source_mask(input int vc);
    logic [7:0] mask;

    if (source_mask_zero_percent > 0 && $urandom_range(99) < source_mask_zero_percent)
      return 8'b0;
    if (source_fanout > 0)
      return fanout_mask(source_fanout, source_branches);
    if (source_fanout < 0) begin
      // unicast, turn by turn over the allowed branches
      do
        unicast_next[vc] = (unicast_next[vc] + 1) % 8;
      while (!source_branches[unicast_next[vc]]);
      return 8'b1 << unicast_next[vc];
    end
    do
      mask = 8'($urandom) & source_branches;
    while (mask == 8'b0);
    return mask;
  endfunction

  // Queueing
  function automatic void push(input int vc, input int len, input logic [7:0] mask);
    packet_t packet;

    packet = '0;
    packet.len = 3'(len);
    packet.mask = mask;
    packet.head_bits = 8'b1;
    packet.tail_bits = 8'b1 << len;
    queue[vc].push_back(packet);
  endfunction

  function automatic void push_packet(input int vc, input packet_t packet);
    queue[vc].push_back(packet);
  endfunction

  function automatic void push_orphan(input int vc);
    packet_t packet;

    packet = '0;
    packet.orphan = 1'b1;
    packet.tail_bits = 8'($urandom_range(1));
    queue[vc].push_back(packet);
  endfunction

  function automatic int backlog(input int vc);
    return queue[vc].size() + ((open_left[vc] > 0) ? 1 : 0);
  endfunction

  function automatic int pending();
    return backlog(0) + backlog(1) + backlog(2) + backlog(3);
  endfunction

  function automatic void flush(input logic [3:0] vcs = 4'hF);
    for (int v = 0; v < 4; v++)
      if (vcs[v])
        queue[v].delete();
  endfunction

  // Some open packet is held back by a pause, so other VCs go ahead of it
  function automatic bit paused_open();
    for (int v = 0; v < 4; v++)
      if (pause[v] && open_left[v] > 0)
        return 1;
    return 0;
  endfunction

  function automatic bit can_start(input int vc);
    if (hold || pause[vc] || open_left[vc] > 0 || queue[vc].size() == 0)
      return 0;
    return queue[vc][0].uncredited || queue[vc][0].orphan || credits[vc] > 0;
  endfunction

  // One flit per cycle at most
  always @(negedge clk) begin
    int chosen;
    int candidates [$];
    packet_t packet;
    int flit;

    if (source_on && rst_n)
      for (int v = 0; v < 4; v++)
        if (source_vcs[v])
          while (queue[v].size() < source_depth)
            push(v, $urandom_range(source_len_max, source_len_min), source_mask(v));

    // each process draws from its own generator, seeded from the run's seed
    if (!seeded) begin
      void'($urandom(seed * 4 + 1));
      seeded = 1;
    end

    chosen = -1;
    candidates.delete();
    if (!rst_n || release_edge < 0) begin
      drive_idle();
    end else if (e3_flit && cycle + 1 == release_edge + 2) begin
      // a head at E3, which no credit covers yet
      in_valid = 1'b1;
      in_vc = 2'(e3_vc);
      in_head = 1'b1;
      in_tail = 1'b1;
      in_len = 3'b0;
      in_mask = 8'h01;
      in_data = {$urandom, $urandom, $urandom, $urandom};
      e3_flit = 0;
    end else if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
      drive_idle();
    end else begin
      if (!interleave && current_vc >= 0 && open_left[current_vc] > 0 && !pause[current_vc])
        chosen = current_vc;
      else if (!interleave && open_left[0] + open_left[1] + open_left[2] + open_left[3] > 0 && !paused_open()) begin
        // packets left open when interleaving stopped are finished first
        for (int v = 0; v < 4; v++)
          if (open_left[v] > 0 && !pause[v] && chosen < 0)
            chosen = v;
      end else begin
        for (int v = 0; v < 4; v++)
          if (can_start(v) || ((interleave || paused_open()) && open_left[v] > 0 && !pause[v]))
            candidates.push_back(v);
        // alternating streams take turns flit by flit
        if (alternate && candidates.size() > 1)
          foreach (candidates[n])
            if (candidates[n] == current_vc) begin
              candidates.delete(n);
              break;
            end
        if (candidates.size() > 0)
          chosen = candidates[$urandom_range(candidates.size() - 1)];
      end

      if (chosen < 0)
        drive_idle();
      else begin
        if (open_left[chosen] == 0) begin
          packet = queue[chosen].pop_front();
          open_packet[chosen] = packet;
          open_flit[chosen] = 0;
          open_left[chosen] = packet.orphan ? 1 : int'(packet.len) + 1;
          if (!packet.uncredited && !packet.orphan)
            credits[chosen]--;
          packets_sent++;
        end
        packet = open_packet[chosen];
        flit = open_flit[chosen];
        in_valid = 1'b1;
        in_vc = 2'(chosen);
        in_head = packet.orphan ? 1'b0 : packet.head_bits[flit];
        in_tail = packet.tail_bits[flit];
        in_len = (flit == 0 && !packet.orphan) ? packet.len : 3'($urandom);
        in_mask = (flit == 0 && !packet.orphan) ? packet.mask : 8'($urandom);
        in_data = {$urandom, $urandom, $urandom, $urandom};
        open_flit[chosen]++;
        open_left[chosen]--;
        current_vc = chosen;
        flits_sent++;
      end
    end

    // a credit seen at this edge is usable from the next one
    if (rst_n && release_edge >= 0)
      for (int v = 0; v < 4; v++)
        if (in_credit[v])
          credits[v]++;
  end

endmodule
