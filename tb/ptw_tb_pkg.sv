package ptw_tb_pkg;

  typedef struct packed {
    logic [7:0] slot;
    logic [35:0] va_page;
    logic [27:0] base;
    logic [23:0] tag;
  } request_t;

  typedef struct packed {
    logic [23:0] tag;
    logic fault;
    logic [1:0] level;
    logic [27:0] pa_page;
    logic [2:0] attr_index;
    logic [1:0] shareability;
    logic [1:0] access_permissions;
    logic uxn;
    logic pxn;
  } response_t;

  localparam int TRANSLATION_FAULT = 0;
  localparam int ACCESS_FLAG_FAULT = 1;
  localparam int EXTERNAL_ABORT = 2;

  // memory image, keyed by address[39:3]
  bit [63:0] image[bit [36:0]];
  bit aborted[bit [36:0]];

  // descriptors replaced while an invalidation is still open
  bit [63:0] old_image[bit [36:0]];

  bit [27:0] next_table = 28'h00100;

  function automatic bit [35:0] va_of(int index0, int index1, int index2, int index3);
    return {index0[8:0], index1[8:0], index2[8:0], index3[8:0]};
  endfunction

  function automatic bit [8:0] table_index(bit [35:0] va_page, int level);
    return 9'(va_page >> (27 - 9 * level));
  endfunction

  function automatic bit [39:0] descriptor_address(bit [27:0] table_page, bit [35:0] va_page, int level);
    return {table_page, table_index(va_page, level), 3'b000};
  endfunction

  function automatic bit [63:0] read_descriptor(bit [39:0] address, bit use_old);
    if (use_old && old_image.exists(address[39:3]))
      return old_image[address[39:3]];
    if (image.exists(address[39:3]))
      return image[address[39:3]];
    return 64'd0;
  endfunction

  function automatic response_t fault_response(bit [23:0] tag, int level, int kind);
    response_t response;
    response = '0;
    response.tag = tag;
    response.fault = 1'b1;
    response.level = 2'(level);
    response.pa_page = 28'(kind);
    return response;
  endfunction

  function automatic response_t reference(request_t request, bit use_old);
    response_t response;
    bit [27:0] table_page;
    bit [39:0] address;
    bit [63:0] descriptor;
    bit leaf;
    table_page = request.base;
    response = '0;
    response.tag = request.tag;
    for (int level = 0; level < 4; level++) begin
      address = descriptor_address(table_page, request.va_page, level);
      if (aborted.exists(address[39:3]))
        return fault_response(request.tag, level, EXTERNAL_ABORT);
      descriptor = read_descriptor(address, use_old);
      if (descriptor[1:0] == 2'b11 && level < 3) begin
        table_page = descriptor[39:12];
        continue;
      end
      leaf = (descriptor[1:0] == 2'b01 && (level == 1 || level == 2)) || (descriptor[1:0] == 2'b11 && level == 3);
      if (!leaf)
        return fault_response(request.tag, level, TRANSLATION_FAULT);
      if (!descriptor[10])
        return fault_response(request.tag, level, ACCESS_FLAG_FAULT);
      response.level = 2'(level);
      case (level)
        1: response.pa_page = {descriptor[39:30], request.va_page[17:0]};
        2: response.pa_page = {descriptor[39:21], request.va_page[8:0]};
        default: response.pa_page = descriptor[39:12];
      endcase
      response.attr_index = descriptor[4:2];
      response.shareability = descriptor[9:8];
      response.access_permissions = descriptor[7:6];
      response.uxn = descriptor[54];
      response.pxn = descriptor[53];
      return response;
    end
    return response;
  endfunction

  // builder. Table pages are spread over the whole PA range by an odd multiplier, so that every bit of a
  // stored table pointer is 0 in some tables and 1 in others.
  function automatic bit [27:0] new_table();
    next_table = next_table + 1;
    return next_table * 28'h9E3779B;
  endfunction

  function automatic bit [63:0] table_descriptor(bit [27:0] table_page);
    bit [63:0] descriptor;
    descriptor = {$urandom, $urandom};
    descriptor[58:40] = '0;
    descriptor[39:12] = table_page;
    descriptor[1:0] = 2'b11;
    return descriptor;
  endfunction

  // a leaf with random attributes and random ignored bits
  function automatic bit [63:0] leaf_descriptor(int level, bit [27:0] pa_page, bit access_flag);
    bit [63:0] descriptor;
    descriptor = {$urandom, $urandom};
    descriptor[39:12] = pa_page;
    if (level == 1)
      descriptor[29:12] = 18'($urandom);
    if (level == 2)
      descriptor[20:12] = 9'($urandom);
    descriptor[10] = access_flag;
    descriptor[1:0] = (level == 3) ? 2'b11 : 2'b01;
    return descriptor;
  endfunction

  // table used at a level, with the table descriptors above it made on demand
  function automatic bit [27:0] table_for(bit [27:0] base, bit [35:0] va_page, int level);
    bit [27:0] table_page;
    bit [39:0] address;
    bit [63:0] descriptor;
    table_page = base;
    for (int k = 0; k < level; k++) begin
      address = descriptor_address(table_page, va_page, k);
      descriptor = read_descriptor(address, 1'b0);
      if (descriptor[1:0] != 2'b11) begin
        descriptor = table_descriptor(new_table());
        image[address[39:3]] = descriptor;
      end
      table_page = descriptor[39:12];
    end
    return table_page;
  endfunction

  function automatic bit [39:0] address_for(bit [27:0] base, bit [35:0] va_page, int level);
    return descriptor_address(table_for(base, va_page, level), va_page, level);
  endfunction

  function automatic void set_descriptor(bit [27:0] base, bit [35:0] va_page, int level, bit [63:0] descriptor);
    bit [39:0] address;
    address = address_for(base, va_page, level);
    image[address[39:3]] = descriptor;
  endfunction

  function automatic void map_page(bit [27:0] base, bit [35:0] va_page, bit [27:0] pa_page);
    set_descriptor(base, va_page, 3, leaf_descriptor(3, pa_page, 1'b1));
  endfunction

  function automatic void map_block(bit [27:0] base, bit [35:0] va_page, int level, bit [27:0] pa_page);
    set_descriptor(base, va_page, level, leaf_descriptor(level, pa_page, 1'b1));
  endfunction

  function automatic void abort_at(bit [27:0] base, bit [35:0] va_page, int level);
    bit [39:0] address;
    address = address_for(base, va_page, level);
    aborted[address[39:3]] = 1'b1;
  endfunction

  // a copy of a table and everything below it, every output address moved
  function automatic bit [27:0] clone_table(bit [27:0] table_page, int level, bit [27:0] pa_offset);
    bit [27:0] sources[$];
    bit [27:0] copies[$];
    int levels[$];
    bit [27:0] source;
    bit [27:0] copy;
    bit [27:0] first;
    int depth;
    bit [63:0] descriptor;
    bit [36:0] key;
    first = new_table();
    sources.push_back(table_page);
    copies.push_back(first);
    levels.push_back(level);
    while (sources.size() != 0) begin
      source = sources.pop_front();
      copy = copies.pop_front();
      depth = levels.pop_front();
      for (int index = 0; index < 512; index++) begin
        key = {source, 9'(index)};
        if (!image.exists(key))
          continue;
        descriptor = image[key];
        if (descriptor[1:0] == 2'b11 && depth < 3) begin
          sources.push_back(descriptor[39:12]);
          descriptor[39:12] = new_table();
          copies.push_back(descriptor[39:12]);
          levels.push_back(depth + 1);
        end else if (descriptor[0])
          descriptor[39:12] = descriptor[39:12] ^ pa_offset;
        image[{copy, 9'(index)}] = descriptor;
        if (aborted.exists(key))
          aborted[{copy, 9'(index)}] = 1'b1;
      end
    end
    return first;
  endfunction

  // replaces the table below one table descriptor by a moved copy, keeping the old descriptor for the
  // invalidation window
  function automatic void remap(bit [27:0] base, bit [35:0] va_page, int level, bit [27:0] pa_offset);
    bit [39:0] address;
    bit [63:0] descriptor;
    address = address_for(base, va_page, level);
    descriptor = image[address[39:3]];
    if (!old_image.exists(address[39:3]))
      old_image[address[39:3]] = descriptor;
    descriptor[39:12] = clone_table(descriptor[39:12], level + 1, pa_offset);
    image[address[39:3]] = descriptor;
  endfunction

endpackage
