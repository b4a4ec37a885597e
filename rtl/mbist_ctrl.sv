// Memory BIST controller

module mbist_ctrl (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,
  input  logic       mbist_en,
  output logic       mbist_mode,
  output logic       cmd_men,
  output logic       cmd_wen,
  output logic       cmd_ren,
  output logic [8:0] cmd_addr,
  output logic       cmd_data,
  output logic       cmd_check,
  output logic       cmd_expect,
  input  logic [6:0] fail,
  output logic [8:0] mbist_status
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  // The last read sets a collar's fail flop four edges after it leaves the
  // command flops. A drain of 3 is the least for which done reaches the status
  // register together with that fail bit, and 4 leaves one spare edge.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [8:0] count;
  logic       second_access;
  logic [2:0] drain;

  logic read_write;
  logic descending;
  logic read_access;
  logic last_access;
  logic issue;

  // synchronize the pin
  sync_2ff u_mbist_en_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (mbist_mode)
  );

  // Elements 0 to 5 are {up w0}, {up r0,w1}, {up r1,w0}, {down r0,w1},
  // {down r1,w0} and {up r0}, so element[0] is the value written and its
  // inverse the value read.
  always_comb begin
    read_write = (element >= 3'd1) && (element <= 3'd4);
    descending = (element == 3'd3) || (element == 3'd4);
    read_access = (element == LAST_ELEMENT) || (read_write && !second_access);
    last_access = !read_write || second_access;
    issue = ((state == IDLE) || (state == MARCH)) && mbist_mode;
  end

  // step through elements and addresses
  // The controller's gate opens one edge after mbist_mode rises, so the
  // first access is issued from IDLE, with the counters cleared while
  // mbist_mode was low. The commands leave on the same edge as they would
  // with a free clock and an IDLE cycle before the march.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      count <= 9'd0;
      second_access <= 1'b0;
      drain <= 3'd0;
    end else if (!mbist_mode) begin
      state <= IDLE;
      element <= 3'd0;
      count <= 9'd0;
      second_access <= 1'b0;
    end else if (issue) begin
      state <= MARCH;
      second_access <= read_write && !second_access;
      if (last_access) begin
        count <= count + 9'd1;
        if (count == LAST_ADDRESS) begin
          if (element == LAST_ELEMENT) begin
            state <= DRAIN;
            drain <= 3'd0;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (state == DRAIN) begin
      drain <= drain + 3'd1;
      if (drain == DRAIN_CYCLES) begin
        state <= FINISHED;
      end
    end
  end

  // register the command bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_men <= 1'b0;
      cmd_wen <= 1'b0;
      cmd_ren <= 1'b0;
      cmd_addr <= 9'd0;
      cmd_data <= 1'b0;
      cmd_check <= 1'b0;
      cmd_expect <= 1'b0;
    end else begin
      cmd_men <= issue;
      cmd_wen <= issue && !read_access;
      cmd_ren <= issue && read_access;
      cmd_addr <= descending ? ~count : count;
      cmd_data <= element[0];
      cmd_check <= issue && read_access;
      cmd_expect <= !element[0];
    end
  end

  // Collect the result on the free clock, so that it follows the collars'
  // fail flags as before while the controller's clock is stopped.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status <= 9'd0;
    end else begin
      mbist_status <= {fail, |fail, state == FINISHED};
    end
  end

endmodule
