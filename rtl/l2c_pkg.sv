package l2c_pkg;

  // lookup kinds
  typedef enum logic [1:0] {
    KIND_READ   = 2'd0,
    KIND_WRITE  = 2'd1,
    KIND_STASH  = 2'd2,
    KIND_UNLOCK = 2'd3
  } kind_t;

  // outcome of a lookup at select
  typedef enum logic [3:0] {
    OUT_RETRY         = 4'd0,
    OUT_WAIT          = 4'd1,
    OUT_READ_HIT      = 4'd2,
    OUT_READ_SERVE    = 4'd3,
    OUT_WRITE_HIT     = 4'd4,
    OUT_WRITE_MERGE   = 4'd5,
    OUT_FILL          = 4'd6,
    OUT_FILL_NOALLOC  = 4'd7,
    OUT_STASH_WAY     = 4'd8,
    OUT_STASH_THROUGH = 4'd9,
    OUT_UNLOCK        = 4'd10
  } outcome_t;

  // line buffer states
  typedef enum logic [3:0] {
    BUFFER_FREE          = 4'd0,
    BUFFER_STASH         = 4'd1,
    BUFFER_FILL          = 4'd2,
    BUFFER_ARRAY         = 4'd3,
    BUFFER_HELD          = 4'd4,
    BUFFER_NOALLOC_FILL  = 4'd5,
    BUFFER_NOALLOC_READY = 4'd6,
    BUFFER_CAPTURE       = 4'd7,
    BUFFER_MEMORY        = 4'd8
  } buffer_state_t;

  // tag word, laid out as the tag code's data bits
  typedef struct packed {
    logic [18:0] tag;
    logic        valid;
    logic        dirty;
    logic        lock;
  } tag_word_t;

  typedef struct packed {
    kind_t       kind;
    logic [26:0] line;
    logic        first_beat;
    logic        two_beats;
    logic [2:0]  entry;
    logic        lock;
  } lookup_t;

  typedef struct packed {
    kind_t       kind;
    outcome_t    outcome;
    logic [26:0] line;
    logic [2:0]  entry;
    logic        first_beat;
    logic        two_beats;
    logic [1:0]  way;
    logic [2:0]  buffer;
    logic        evict;
    logic [2:0]  evict_buffer;
    logic [18:0] evict_tag;
    logic        tag_write;
    tag_word_t   word;
    logic        lock_failed;
  } decision_t;

  typedef struct packed {
    logic [7:0] set;
    logic [1:0] way;
    tag_word_t  word;
  } tag_update_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] line_set(input logic [26:0] line);
    return line[7:0];
  endfunction

  function automatic logic [18:0] line_tag(input logic [26:0] line);
    return line[26:8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
