package lsu_reference;

  localparam int PORTS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 4;

  typedef logic [39:0] address_t;
  typedef logic [33:0] line_t;

  function automatic int unsigned access_bytes(input logic [1:0] size);
    return 1 << size;
  endfunction

  function automatic line_t line_of(input address_t address);
    return address[39:6];
  endfunction

  function automatic logic [6:0] set_of_line(input line_t line);
    return line[6:0];
  endfunction

  function automatic address_t last_byte(input address_t address, input logic [1:0] size);
    return address + address_t'(access_bytes(size) - 1);
  endfunction

  // the second line of an access wraps at the top of the address space like its second row
  function automatic logic crosses_line(input address_t address, input logic [1:0] size);
    return line_of(last_byte(address, size)) != line_of(address);
  endfunction

  function automatic logic [7:0] initial_byte(input address_t address);
    logic [63:0] mixed;
    mixed = {24'd0, address} * 64'h9E37_79B9_7F4A_7C15;
    return mixed[47:40] ^ mixed[15:8] ^ address[7:0];
  endfunction

  class byte_memory;
    logic [7:0] written [address_t];

    function logic [7:0] read_byte(address_t address);
      if (written.exists(address)) begin
        return written[address];
      end
      return initial_byte(address);
    endfunction

    function void write_byte(address_t address, logic [7:0] value);
      written[address] = value;
    endfunction

    function logic [511:0] read_line(line_t line);
      logic [511:0] data;
      for (int i = 0; i < 64; i++) begin
        data[8*i +: 8] = read_byte({line, 6'd0} + address_t'(i));
      end
      return data;
    endfunction

    function void write_line(line_t line, logic [511:0] data);
      for (int i = 0; i < 64; i++) begin
        write_byte({line, 6'd0} + address_t'(i), data[8*i +: 8]);
      end
    endfunction

    function logic [63:0] load(address_t address, logic [1:0] size);
      logic [63:0] value;
      value = '0;
      for (int k = 0; k < access_bytes(size); k++) begin
        value[8*k +: 8] = read_byte(address + address_t'(k));
      end
      return value;
    endfunction

    function void store(address_t address, logic [1:0] size, logic [63:0] data);
      for (int k = 0; k < access_bytes(size); k++) begin
        write_byte(address + address_t'(k), data[8*k +: 8]);
      end
    endfunction

    function void copy_from(byte_memory other);
      written = other.written;
    endfunction
  endclass

  typedef struct {
    address_t    address;
    logic [1:0]  size;
    logic        store;
    logic [63:0] data;
    logic [7:0]  id;
    logic [63:0] expected;
    longint      accepted;
    int          latency;
  } access_t;

  // program-order scoreboard: stores update the reference at acceptance, loads take their result then
  class scoreboard;
    byte_memory program_memory;
    byte_memory next_level;
    access_t loads [PORTS][logic [7:0]];
    access_t recent [PORTS][$];
    longint accepted;
    longint load_results;
    longint store_count;

    function new();
      program_memory = new();
      next_level = new();
      accepted = 0;
      load_results = 0;
      store_count = 0;
    endfunction

    function void accept(int port, ref access_t access);
      if (access.store) begin
        program_memory.store(access.address, access.size, access.data);
        access.expected = '0;
        store_count++;
      end else begin
        access.expected = program_memory.load(access.address, access.size);
        loads[port][access.id] = access;
      end
      recent[port].push_back(access);
      if (recent[port].size() > 512) begin
        void'(recent[port].pop_front());
      end
      accepted++;
    endfunction

    // a replay request can leave after its access completed, so it is matched against recent accesses
    function logic find_recent(int port, logic [7:0] id, address_t address, logic [1:0] size, logic store,
                               output access_t access);
      for (int i = recent[port].size() - 1; i >= 0; i--) begin
        if (recent[port][i].id == id && recent[port][i].address == address && recent[port][i].size == size
            && recent[port][i].store == store) begin
          access = recent[port][i];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function logic load_outstanding(int port, logic [7:0] id);
      return loads[port].exists(id);
    endfunction

    function int outstanding_loads();
      int count;
      count = 0;
      for (int port = 0; port < PORTS; port++) begin
        count += loads[port].num();
      end
      return count;
    endfunction

    // returns an empty string when the result is the expected one
    function string result(int port, logic [7:0] id, logic [63:0] data, longint cycle, output access_t access);
      if (!loads[port].exists(id)) begin
        return $sformatf("ld_valid[%0d] with id %02h, which names no outstanding load", port, id);
      end
      access = loads[port][id];
      loads[port].delete(id);
      load_results++;
      access.latency = int'(cycle - access.accepted);
      if (data !== access.expected) begin
        return $sformatf("load port %0d id %02h addr %010h size %0d: ld_data %016h, expected %016h",
                         port, id, access.address, access_bytes(access.size), data, access.expected);
      end
      return "";
    endfunction

    // a core reset discards the cache, so program order restarts from what reached the next level
    function void core_reset();
      for (int port = 0; port < PORTS; port++) begin
        loads[port].delete();
        recent[port].delete();
      end
      program_memory.copy_from(next_level);
      accepted = 0;
    endfunction

    function int compare_memories(output string first_difference);
      int differences;
      address_t address;
      differences = 0;
      first_difference = "";
      if (program_memory.written.first(address)) begin
        do begin
          if (next_level.read_byte(address) !== program_memory.written[address]) begin
            if (differences == 0) begin
              first_difference = $sformatf("byte %010h: next level %02h, program order %02h",
                                           address, next_level.read_byte(address), program_memory.written[address]);
            end
            differences++;
          end
        end while (program_memory.written.next(address));
      end
      if (next_level.written.first(address)) begin
        do begin
          if (program_memory.read_byte(address) !== next_level.written[address]) begin
            if (differences == 0) begin
              first_difference = $sformatf("byte %010h: next level %02h, program order %02h",
                                           address, next_level.written[address], program_memory.read_byte(address));
            end
            differences++;
          end
        end while (next_level.written.next(address));
      end
      return differences;
    endfunction
  endclass

endpackage
