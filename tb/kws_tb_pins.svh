// ------------------------------------------------------------------
// kws_tb_pins.svh    Checks at the macro pins, from the SRAM models
// ------------------------------------------------------------------

  // ================================================================
  // Edge records
  // ================================================================

  localparam int PIN_HISTORY = 16;
  localparam int QUIET_CYCLES = 64;

  typedef struct {
    longint cycle;
    bit     judged;        // monitor present, rst_n high, no BIST port
    bit     reset_low;     // rst_n low through the edge
    bit     any_access;
    bit     wgt_read;
    int     wgt_bank;
    int     wgt_word;
    bit     a_read;
    int     a_row;
    bit     b_write;
    int     b_row;
    logic [191:0] b_mask;
    bit     quiet;         // no host engine access can be in flight
  } pin_edge_t;

  pin_edge_t pin_edges [PIN_HISTORY];
  realtime   pin_last_posedge = -1.0;
  bit        pin_rst_at_negedge = 1'b0;
  bit        pin_monitor_checked = 1'b0;
  bit        pin_monitor_present = 1'b0;
  longint    pin_edges_judged = 0;
  longint    pin_beats_checked = 0;
  longint    pin_reset_edges = 0;
  longint    pin_last_noisy = 0;
  longint    pin_collisions = 0;

  // Transitions: last column beat (port A edge) of each stream and layer
  longint    pin_last_beat [4][5];
  longint    pin_last_row_read [4];
  int        pin_gap_min [5];
  int        pin_gap_count [5];
  int        pin_gap_exact [5];
  int        pin_spacing_count = 0;
  bit        pin_require_exact = 1'b0;

  initial begin
    foreach (pin_last_beat[s, l])
      pin_last_beat[s][l] = -1;
    foreach (pin_last_row_read[s])
      pin_last_row_read[s] = -1;
    for (int l = 0; l < 5; l++) begin
      pin_gap_min[l] = 1 << 30;
      pin_gap_count[l] = 0;
      pin_gap_exact[l] = 0;
    end
    foreach (pin_edges[i])
      pin_edges[i].cycle = -1;
  end

  function automatic int row_layer(input int row);
    int r;

    r = row % 32;
    if (r < 6)
      return 0;
    if (r < 12)
      return 1;
    if (r < 18)
      return 2;
    if (r < 24)
      return 3;
    if (r < 26)
      return 4;
    return -1;
  endfunction

  function automatic int layer_row_base(input int layer);
    return (layer == 4) ? 24 : 6 * layer;
  endfunction

  function automatic int layer_bank(input int layer);
    return (layer >= 1 && layer <= 3) ? layer : 0;
  endfunction

  function automatic int layer_groups(input int layer);
    return (layer == 4) ? 2 : 6;
  endfunction

  function automatic int layer_word_base(input int layer);
    return (layer == 4) ? 720 : 0;
  endfunction

  // Spec 4.3: the first row read after the layer's last beat
  function automatic int row_read_gap(input int layer);
    return (layer == 4) ? 3 : 4;
  endfunction

  always @(posedge clk)
    pin_last_posedge = $realtime;

  // ================================================================
  // One edge
  // ================================================================

  function automatic pin_edge_t pin_edge(input longint back);
    return pin_edges[int'((cycle_count - back) % PIN_HISTORY)];
  endfunction

  always @(negedge clk) begin
    pin_edge_t e;
    pin_edge_t w;
    pin_edge_t a;
    bit        fresh;
    bit        bist;
    int        layer;
    int        group;
    int        stream;
    int        bytes;

    if (!pin_monitor_checked && pin_last_posedge >= 0.0) begin
      pin_monitor_checked = 1'b1;
      pin_monitor_present = (sram_monitor_macros != 11'h000);
      if (!pin_monitor_present)
        $display("note: no SRAM model reports its pins (not the project's models): macro pin checks left out");
      else
        check_value("macros whose models report their pins", sram_monitor_macros, 11'h7FF);
    end

    if (pin_monitor_present && pin_last_posedge >= 0.0) begin
      e = '{cycle: cycle_count, judged: 1'b0, reset_low: 1'b0, any_access: 1'b0, wgt_read: 1'b0, wgt_bank: 0,
            wgt_word: 0, a_read: 1'b0, a_row: 0, b_write: 1'b0, b_row: 0, b_mask: '0, quiet: 1'b0};
      e.reset_low = !pin_rst_at_negedge && !rst_n;
      bist = 1'b0;
      for (int m = 0; m < MACROS; m++)
        for (int p = 0; p < 2; p++) begin
          fresh = sram_pins[m][p].stamp == pin_last_posedge;
          if (fresh && (sram_pins[m][p].read || sram_pins[m][p].write))
            e.any_access = 1'b1;
          if (fresh && sram_pins[m][p].bist)
            bist = 1'b1;
        end
      for (int b = 0; b < 4; b++)
        if (sram_pins[b][SRAM_PORT_A].stamp == pin_last_posedge && sram_pins[b][SRAM_PORT_A].read
            && !sram_pins[b][SRAM_PORT_A].write) begin
          e.wgt_read = 1'b1;
          e.wgt_bank = b;
          e.wgt_word = sram_pins[b][SRAM_PORT_A].address;
        end
      if (sram_pins[5][SRAM_PORT_A].stamp == pin_last_posedge && sram_pins[5][SRAM_PORT_A].read) begin
        e.a_read = 1'b1;
        e.a_row = sram_pins[5][SRAM_PORT_A].address;
      end
      if (sram_pins[5][SRAM_PORT_B].stamp == pin_last_posedge && sram_pins[5][SRAM_PORT_B].write) begin
        e.b_write = 1'b1;
        e.b_row = sram_pins[5][SRAM_PORT_B].address;
        for (int m = 0; m < 6; m++)
          e.b_mask[32*m +: 32] = sram_pins[5 + m][SRAM_PORT_B].mask[31:0];
      end
      e.quiet = !spi_engine_traffic && cycle_count - spi_engine_traffic_end > QUIET_CYCLES;
      e.judged = chip_reset_done && rst_n && pin_rst_at_negedge && !bist;
      if (!e.quiet || !e.judged)
        pin_last_noisy = cycle_count;
      pin_edges[int'(cycle_count % PIN_HISTORY)] = e;

      // Spec 6.1 and 6.2: no macro port enabled while rst_n is low
      if (e.reset_low) begin
        pin_reset_edges++;
        if (e.any_access)
          fail($sformatf("a macro port is enabled at a clk edge while rst_n is low (cycle %0d)", cycle_count));
      end

      if (e.judged) begin
        pin_edges_judged++;
        if (e.a_read && e.b_write && e.a_row == e.b_row)
          pin_collisions++;
        w = pin_edge(4);
        a = pin_edge(3);

        // Every port B write has its port A read in stage 2
        if (e.b_write && a.cycle == cycle_count - 3 && a.judged) begin
          check_count++;
          if (!a.a_read || a.a_row != e.b_row)
            fail($sformatf("port B write of row %0d without a port A read of it three cycles before (cycle %0d)",
                           e.b_row, cycle_count));
          bytes = 0;
          for (int i = 0; i < 24; i++)
            if (e.b_mask[8*i +: 8] == 8'hFF)
              bytes++;
            else if (e.b_mask[8*i +: 8] != 8'h00)
              bytes = -100;
          if (e.b_mask != '1 && bytes != 1)
            fail($sformatf("port B write of row %0d with mask %h: neither a beat nor one host byte", e.b_row,
                           e.b_mask));
          if (e.b_mask != '1 && w.cycle == cycle_count - 4 && w.judged && w.wgt_read && a.a_read)
            fail($sformatf("host byte write of row %0d behind a weight read", e.b_row));
        end

        // A column beat: weight read, port A one cycle later, port B in stage 5
        if (w.cycle == cycle_count - 4 && a.cycle == cycle_count - 3 && w.judged && a.judged && w.wgt_read
            && a.a_read) begin
          pin_beats_checked++;
          check_count++;
          layer = row_layer(a.a_row);
          stream = a.a_row / 32;
          group = a.a_row % 32 - layer_row_base(layer);
          if (!e.b_write || e.b_row != a.a_row || e.b_mask != '1)
            fail($sformatf("beat of row %0d read in stage 2 at cycle %0d not written in stage 5 with the full mask",
                           a.a_row, cycle_count - 3));
          else if (layer < 0)
            fail($sformatf("beat writes row %0d, which holds no layer", a.a_row));
          else if (w.wgt_bank != layer_bank(layer)
                   || (w.wgt_word - layer_word_base(layer)) % layer_groups(layer) != group)
            fail($sformatf("beat of row %0d (L%0d group %0d) read word %0d of bank %0d", a.a_row, layer, group,
                           w.wgt_word, w.wgt_bank));
          else
            pin_last_beat[stream][layer] = cycle_count - 3;
        end

        // Row reads: port A without a weight read before it
        a = pin_edge(1);
        if (e.a_read && a.cycle == cycle_count - 1 && a.judged && !a.wgt_read && e.quiet) begin
          layer = row_layer(e.a_row);
          stream = e.a_row / 32;
          group = (layer < 0) ? -1 : e.a_row % 32 - layer_row_base(layer);
          if (layer >= 0 && group == 0 && pin_last_beat[stream][layer] >= 0
              && pin_last_noisy < pin_last_beat[stream][layer]) begin
            int gap;

            gap = int'(cycle_count - pin_last_beat[stream][layer]);
            pin_gap_count[layer]++;
            if (gap < pin_gap_min[layer])
              pin_gap_min[layer] = gap;
            if (gap == row_read_gap(layer))
              pin_gap_exact[layer]++;
            check_true($sformatf("first row read of L%0d rows of stream %0d %0d slots after the last beat, %0d at least",
                                 layer, stream, gap, row_read_gap(layer)), gap >= row_read_gap(layer));
          end
          if (layer >= 0 && layer < 4 && group > 0 && pin_last_row_read[stream] >= 0
              && pin_last_noisy < pin_last_row_read[stream]) begin
            pin_spacing_count++;
            check_true($sformatf("row read of L%0d group %0d %0d cycles after the one before, 8 specified", layer, group,
                                 cycle_count - pin_last_row_read[stream]),
                       cycle_count - pin_last_row_read[stream] == 8);
          end
          if (layer >= 0)
            pin_last_row_read[stream] = cycle_count;
        end
      end
    end
    pin_rst_at_negedge = rst_n;
  end

  // ================================================================
  // End of the run
  // ================================================================

  task automatic pins_final_check();
    if (!pin_monitor_present)
      return;
    $display("macro pins: %0d edges judged, %0d column beats checked, %0d edges in rst_n, %0d row read spacings",
             pin_edges_judged, pin_beats_checked, pin_reset_edges, pin_spacing_count);
    $display("macro pins: %0d edges read a row through port A that port B writes at the same edge", pin_collisions);
    for (int l = 0; l < 5; l++)
      if (pin_gap_count[l] > 0)
        $display("macro pins: %s after L%0d: %0d measured, shortest %0d slots after the last beat, %0d at %0d",
                 (l == 4) ? "wake rows" : "activation rows", l, pin_gap_count[l], pin_gap_min[l], pin_gap_exact[l],
                 row_read_gap(l));
    if (pin_require_exact)
      for (int l = 0; l < 5; l++)
        check_true($sformatf("row reads after L%0d: shortest distance %0d slots after the last beat (%0d measured), %0d due",
                             l, pin_gap_min[l], pin_gap_count[l], row_read_gap(l)),
                   pin_gap_count[l] > 0 && pin_gap_min[l] == row_read_gap(l));
  endtask
