module cpl_merge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,

  input  logic       stage3_valid,
  input  logic       stage3_new,
  input  logic [8:0] stage3_label,
  input  logic       stage3_frame_start,
  input  logic       stage3_event_valid,
  input  logic [8:0] stage3_event_label,

  input  logic       extract_active,
  input  logic       ext_parent_rd_en,
  input  logic [8:0] ext_parent_rd_addr,
  output logic [8:0] ext_parent,

  output logic       merge_idle,
  output logic       flag_merge_overflow
);

  localparam int DEPTH = 16;

  // events as {smaller label, larger label}, dropped when equal to the last one offered
  logic [17:0] incoming;
  logic        last_valid;
  logic [17:0] last_event;
  logic        offer;
  logic        push;

  assign incoming = (stage3_label < stage3_event_label) ? {stage3_label, stage3_event_label}
                                                        : {stage3_event_label, stage3_label};
  assign offer = stage3_event_valid;
  assign push  = offer & !(last_valid & (incoming == last_event));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_event <= '0;
    end else if (flush | stage3_frame_start) begin
      last_valid <= 1'b0;
    end else if (offer) begin
      last_valid <= 1'b1;
      last_event <= incoming;
    end
  end

  // queue
  logic [17:0] entries [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        store;
  logic        pop;
  logic [17:0] head;

  assign store = push & (fill != 5'd16);
  assign head  = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer       <= '0;
      read_pointer        <= '0;
      fill                <= '0;
      flag_merge_overflow <= 1'b0;
    end else begin
      if (flush) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        fill          <= '0;
      end else begin
        write_pointer <= write_pointer + {3'd0, store};
        read_pointer  <= read_pointer + {3'd0, pop};
        fill          <= fill + {4'd0, store} - {4'd0, pop};
      end

      if (stage3_frame_start) begin
        flag_merge_overflow <= 1'b0;
      end else if (push & !store) begin
        flag_merge_overflow <= 1'b1;
      end
    end
  end

  // merge engine: two interleaved root searches on port B, path halving and
  // the final link on port A, where the labeler's root writes come first
  typedef enum logic [1:0] {
    IDLE,
    WALK,
    LINK
  } engine_state_t;

  engine_state_t state;
  logic [8:0]    event_low;
  logic [8:0]    event_high;
  logic [8:0]    node [2];
  logic [8:0]    anchor [2];
  logic [1:0]    odd_step;
  logic [1:0]    found;
  logic          second_start;

  logic          read_enable;
  logic [8:0]    read_address;
  logic          read_chain;
  logic          tag_valid1;
  logic          tag_chain1;
  logic          tag_valid2;
  logic          tag_chain2;

  logic          write_valid;
  logic          write_link;
  logic [8:0]    write_address;
  logic [8:0]    write_data;

  logic          root_write;
  logic          link_done;
  logic [15:0]   parent_word;
  logic [15:0]   port_a_unused;
  logic [6:0]    parent_unused;
  logic [8:0]    parent;
  logic [8:0]    child;
  logic          returned;
  logic          at_root;
  logic          other_found;
  logic [8:0]    other_root;
  logic          finish;
  logic [8:0]    merged_root;

  // root of the previous event's set: consecutive events often share a label,
  // and no link has happened since, so that search can be skipped
  logic          cache_valid;
  logic [8:0]    cache_low;
  logic [8:0]    cache_high;
  logic [8:0]    cache_root;
  logic          hit_low;
  logic          hit_high;

  assign root_write              = stage3_valid & stage3_new;
  assign link_done               = (state == LINK) & write_valid & !root_write;
  assign pop                     = (fill != 5'd0) & ((state == IDLE) | link_done);
  assign {parent_unused, parent} = parent_word;
  assign child                   = node[tag_chain2];
  assign returned                = tag_valid2;
  assign at_root                 = (parent == child);
  assign other_found             = found[!tag_chain2];
  assign other_root              = node[!tag_chain2];
  assign finish                  = returned & at_root & other_found;
  assign merged_root             = (other_root < child) ? other_root : child;

  assign hit_low  = cache_valid & ((head[17:9] == cache_low) | (head[17:9] == cache_high) | (head[17:9] == cache_root));
  assign hit_high = cache_valid & ((head[8:0] == cache_low) | (head[8:0] == cache_high) | (head[8:0] == cache_root));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      event_low     <= '0;
      event_high    <= '0;
      cache_valid   <= 1'b0;
      cache_low     <= '0;
      cache_high    <= '0;
      cache_root    <= '0;
      node[0]       <= '0;
      node[1]       <= '0;
      anchor[0]     <= '0;
      anchor[1]     <= '0;
      odd_step      <= '0;
      found         <= '0;
      second_start  <= 1'b0;
      read_enable   <= 1'b0;
      read_address  <= '0;
      read_chain    <= 1'b0;
      tag_valid1    <= 1'b0;
      tag_chain1    <= 1'b0;
      tag_valid2    <= 1'b0;
      tag_chain2    <= 1'b0;
      write_valid   <= 1'b0;
      write_link    <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else if (flush) begin
      state        <= IDLE;
      cache_valid  <= 1'b0;
      second_start <= 1'b0;
      read_enable  <= 1'b0;
      tag_valid1   <= 1'b0;
      tag_valid2   <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      tag_valid1 <= read_enable;
      tag_chain1 <= read_chain;
      tag_valid2 <= tag_valid1;
      tag_chain2 <= tag_chain1;

      read_enable  <= 1'b0;
      second_start <= 1'b0;
      if (!(write_valid & write_link & root_write)) begin
        write_valid <= 1'b0;
      end

      if (pop) begin
        event_low  <= head[17:9];
        event_high <= head[8:0];
        node[0]    <= hit_low ? cache_root : head[17:9];
        node[1]    <= hit_high ? cache_root : head[8:0];
        anchor[0]  <= head[17:9];
        anchor[1]  <= head[8:0];
        odd_step   <= '0;
        found      <= {hit_high, hit_low};
        if (hit_low & hit_high) begin
          state <= IDLE;
        end else begin
          state        <= WALK;
          read_enable  <= 1'b1;
          read_address <= hit_low ? head[8:0] : head[17:9];
          read_chain   <= hit_low;
          second_start <= !hit_low & !hit_high;
        end
      end else if (link_done) begin
        state <= IDLE;
      end

      if (stage3_frame_start) begin
        cache_valid <= 1'b0;
      end else if (finish) begin
        cache_valid <= 1'b1;
        cache_low   <= event_low;
        cache_high  <= event_high;
        cache_root  <= merged_root;
      end

      if (second_start) begin
        read_enable  <= 1'b1;
        read_address <= node[1];
        read_chain   <= 1'b1;
      end

      if (returned) begin
        if (at_root) begin
          found[tag_chain2] <= 1'b1;
          if (other_found) begin
            if (other_root != child) begin
              state         <= LINK;
              write_valid   <= 1'b1;
              write_link    <= 1'b1;
              write_address <= (other_root > child) ? other_root : child;
              write_data    <= merged_root;
            end else begin
              state <= IDLE;
            end
          end
        end else begin
          node[tag_chain2]     <= parent;
          read_enable          <= 1'b1;
          read_address         <= parent;
          read_chain           <= tag_chain2;
          odd_step[tag_chain2] <= !odd_step[tag_chain2];
          if (odd_step[tag_chain2]) begin
            anchor[tag_chain2] <= parent;
            write_valid        <= 1'b1;
            write_link         <= 1'b0;
            write_address      <= anchor[tag_chain2];
            write_data         <= parent;
          end
        end
      end
    end
  end

  // port B reads walk the trees, port A takes root writes first
  logic       port_b_enable;
  logic [8:0] port_b_address;

  assign port_b_enable  = extract_active ? ext_parent_rd_en : read_enable;
  assign port_b_address = extract_active ? ext_parent_rd_addr : read_address;

  cpl_sram_2p_512x16 u_merge_table (
    .clk     (clk),
    .a_en    (root_write | write_valid),
    .a_we    (1'b1),
    .a_addr  (root_write ? stage3_label : write_address),
    .a_wdata ({7'd0, root_write ? stage3_label : write_data}),
    .a_rdata (port_a_unused),
    .b_en    (port_b_enable),
    .b_we    (1'b0),
    .b_addr  (port_b_address),
    .b_wdata (16'd0),
    .b_rdata (parent_word)
  );

  assign ext_parent = parent;
  assign merge_idle = (state == IDLE) & (fill == 5'd0) & !write_valid;

  // parents are always smaller than their children, so a search ends within 512 words
  logic [9:0] visits [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visits[0] <= '0;
      visits[1] <= '0;
    end else if (pop) begin
      visits[0] <= '0;
      visits[1] <= '0;
    end else if (returned) begin
      visits[tag_chain2] <= visits[tag_chain2] + 10'd1;
      assert (visits[tag_chain2] < 10'd512);
      assert (at_root | (parent < child));
    end
  end

endmodule
