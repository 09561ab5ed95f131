package sched_pkg;

  // queue geometry
  localparam int SERVICES = 32;
  localparam int PRIORITIES = 4;
  localparam int SIZE_BUCKETS = 4;
  localparam int QUEUES_PER_SERVICE = PRIORITIES * SIZE_BUCKETS;
  localparam int QUEUES = SERVICES * QUEUES_PER_SERVICE;
  localparam int ENTRIES = 512;
  localparam int ENTRY_BITS = 9;
  localparam int QUEUE_BITS = 9;
  localparam int SERVICE_BITS = 5;

  // the smallest size hint of bucket 1 is 2 ** (2 + SIZE_SHIFT)
  localparam int SIZE_SHIFT = 6;

  // descriptor fields
  localparam int DESC_BITS = 128;
  localparam int DESC_SERVICE_LSB = 0;
  localparam int DESC_PRIORITY_LSB = 5;
  localparam int DESC_SIZE_LSB = 7;
  localparam int DESC_TAG_LSB = 53;
  localparam int TAG_BITS = 75;

  // service summary: the keys of the three best requests
  localparam int SUMMARY_DEPTH = 3;
  localparam int KEY_BITS = 4;

  // pull and grant
  localparam int WORKERS = 2048;
  localparam int WORKER_BITS = 11;
  localparam int PULL_CREDIT_BITS = 4;
  localparam int CREDIT_BITS = 8;
  localparam int GRANT_BITS = 96;

  // empty-response reasons
  localparam logic [1:0] REASON_NO_REQUEST = 2'd0;
  localparam logic [1:0] REASON_NO_CREDIT = 2'd1;
  localparam logic [1:0] REASON_DISABLED = 2'd2;
  localparam logic [1:0] REASON_PARITY = 2'd3;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 20;

endpackage
