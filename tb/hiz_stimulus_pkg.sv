package hiz_stimulus_pkg;

  import hiz_pkg::*;
  import hiz_ref_pkg::*;

  localparam longint COEF_MAX = (longint'(1) <<< (COEF_WIDTH - 1)) - 1;
  localparam longint COEF_MIN = -(longint'(1) <<< (COEF_WIDTH - 1));

  // HASHING

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned hash(longint unsigned seed, logic [ADDR_WIDTH-1:0] addr, int tile, int salt);
    longint unsigned key;
    key = {20'd0, 8'(salt), 4'(tile), 8'd0, addr};
    return mix(mix(seed + 64'h9E37_79B9_7F4A_7C15) ^ (key * 64'hD6E8_FEB8_6659_FD93));
  endfunction

  function automatic longint unsigned next_random(inout longint unsigned state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix(state);
  endfunction

  // VALUES

  function automatic longint spread(longint unsigned bits, int magnitude_log2);
    longint unsigned span;
    if (magnitude_log2 < 0)
      return 0;
    span = (64'd1 << (magnitude_log2 + 1)) + 1;
    return longint'(bits % span) - (longint'(1) <<< magnitude_log2);
  endfunction

  function automatic longint clamp(longint value);
    if (value > COEF_MAX)
      return COEF_MAX;
    if (value < COEF_MIN)
      return COEF_MIN;
    return value;
  endfunction

  function automatic longint extreme_value(longint unsigned bits);
    case (bits % 8)
      0: return COEF_MIN;
      1: return COEF_MAX;
      2: return COEF_MIN + 1;
      3: return COEF_MAX - 1;
      4: return 0;
      5: return 1;
      6: return -1;
      default: return longint'(bits >> 8) % (COEF_MAX + 1) - (bits[4] ? COEF_MAX : 0);
    endcase
  endfunction

  // STORED PLANES

  // Every tile of one block address stores planes close to one surface, so that an incoming
  // plane near that surface gives all three codes on most tiles.
  function automatic plane_t surface(longint unsigned seed, logic [ADDR_WIDTH-1:0] addr);
    plane_t result;
    result.a = spread(hash(seed, addr, 0, 1), 20);
    result.b = spread(hash(seed, addr, 0, 2), 20);
    result.c = longint'(hash(seed, addr, 0, 3) % (64'd1 << 36));
    return result;
  endfunction

  function automatic plane_t stored_plane(longint unsigned seed, bit extreme, logic [ADDR_WIDTH-1:0] addr, int tile, int index);
    longint unsigned bits;
    plane_t base;
    plane_t result;
    int slope_scale;
    int depth_scale;

    bits = hash(seed, addr, tile, 4 + index);
    if (extreme) begin
      case (bits % 4)
        0: begin
          result.a = COEF_MIN;
          result.b = COEF_MIN;
          result.c = COEF_MIN;
          return result;
        end
        1: begin
          result.a = COEF_MAX;
          result.b = COEF_MAX;
          result.c = COEF_MAX;
          return result;
        end
        2: begin
          result.a = extreme_value(hash(seed, addr, tile, 8 + index));
          result.b = extreme_value(hash(seed, addr, tile, 10 + index));
          result.c = extreme_value(hash(seed, addr, tile, 12 + index));
          return result;
        end
        default: ;
      endcase
    end

    base = tile_origin(surface(seed, addr), tile);
    case ((bits >> 2) % 4)
      0: slope_scale = -1;
      1: slope_scale = 4;
      2: slope_scale = 10;
      default: slope_scale = 16;
    endcase
    case ((bits >> 4) % 5)
      0: depth_scale = -1;
      1: depth_scale = 8;
      2: depth_scale = 14;
      3: depth_scale = 20;
      default: depth_scale = 26;
    endcase
    result.a = clamp(base.a + spread(mix(bits ^ 1), slope_scale));
    result.b = clamp(base.b + spread(mix(bits ^ 2), slope_scale));
    result.c = clamp(base.c + spread(mix(bits ^ 3), depth_scale));
    return result;
  endfunction

  // RECORDS

  // Records that a run sets for its own addresses take the place of the hashed ones.
  logic [RECORD_WIDTH-1:0] directed_records [longint unsigned];

  function automatic longint unsigned record_key(logic [ADDR_WIDTH-1:0] addr, int tile);
    return {37'd0, addr, 3'(tile)};
  endfunction

  function automatic void direct_record(logic [ADDR_WIDTH-1:0] addr, int tile, logic [RECORD_WIDTH-1:0] record);
    directed_records[record_key(addr, tile)] = record;
  endfunction

  function automatic bit directed(logic [ADDR_WIDTH-1:0] addr);
    return directed_records.exists(record_key(addr, 0));
  endfunction

  function automatic logic [RECORD_WIDTH-1:0] stored_record(longint unsigned seed, bit extreme, logic [ADDR_WIDTH-1:0] addr, int tile);
    longint unsigned bits;
    logic [RECORD_WIDTH-1:0] record;
    logic [1:0] state;

    if (directed_records.exists(record_key(addr, tile)))
      return directed_records[record_key(addr, tile)];
    bits = hash(seed, addr, tile, 14);
    case ((bits >> 8) % 32)
      0, 1, 2, 3, 4, 5: state = STATE_CLEAR;
      26, 27, 28, 29, 30: state = STATE_UNCOMPRESSED;
      31: state = 2'd3;
      default: state = STATE_COMPRESSED;
    endcase
    record = '0;
    record[REC_PLANE0 +: PLANE_WIDTH] = pack_plane(stored_plane(seed, extreme, addr, tile, 0));
    record[REC_PLANE1 +: PLANE_WIDTH] = pack_plane(stored_plane(seed, extreme, addr, tile, 1));
    record[REC_PRESENCE0 +: 4] = bits[3:0];
    record[REC_PRESENCE1 +: 4] = bits[7:4];
    record[REC_STATE +: 2] = state;
    return record;
  endfunction

  // The memory side puts junk in bits 255:238, which the unit must not read.
  function automatic logic [FILL_WIDTH-1:0] fill_word(longint unsigned seed, bit extreme, logic [ADDR_WIDTH-1:0] addr, int tile);
    longint unsigned bits;
    logic [FILL_WIDTH-1:0] word;
    bits = hash(seed, addr, tile, 15);
    word = stored_record(seed, extreme, addr, tile);
    word[REC_TAG +: CACHE_TAG_WIDTH] = bits[CACHE_TAG_WIDTH-1:0];
    word[REC_VALID] = bits[CACHE_TAG_WIDTH];
    word[RECORD_WIDTH-1] = bits[CACHE_TAG_WIDTH+1];
    return word;
  endfunction

  function automatic logic [TILES-1:0][RECORD_WIDTH-1:0] block_records(longint unsigned seed, bit extreme, logic [ADDR_WIDTH-1:0] addr);
    logic [TILES-1:0][RECORD_WIDTH-1:0] records;
    for (int tile = 0; tile < TILES; tile++)
      records[tile] = stored_record(seed, extreme, addr, tile);
    return records;
  endfunction

  // CARRY CHAINS

  // Difference plane whose row adder at y = row generates a carry at bit 0, propagates it to bit
  // kill - 1 and kills it at bit kill, with every bit above killing, or propagating no carry when
  // rising is set. Corner (4, row) is then -1 (+1 when rising) and the rest of the quad east of it
  // has the same sign, so a carry that any adder node passes over bit kill or drops below it turns
  // the quad ambiguous.
  function automatic plane_t carry_difference(int row, int kill, bit rising, longint unsigned split);
    plane_t result;
    int shift;
    longint from_c;  // row adder operand taken from C, (C >> shift)
    longint from_b;  // row adder operand taken from B
    shift = (row == 8) ? 3 : 2;
    from_c = 1;
    from_b = 1;
    for (int position = 1; position < kill; position++)
      if (split[position])
        from_c += longint'(1) <<< position;
      else
        from_b += longint'(1) <<< position;
    if (rising) begin
      from_b -= longint'(1) <<< (kill + 1);
      result.a = longint'(1) <<< (kill + shift - 2);
      result.c = (from_c <<< shift) + 1;
    end else begin
      result.a = -(longint'(1) <<< (kill + shift - 2)) - 1;
      result.c = (from_c <<< shift) + 3;
    end
    result.b = from_b;
    return result;
  endfunction

  // Difference plane with B = 0, so every row holds the same values, whose corner column at
  // x = column adds floor(C / column) and A with a carry generated at bit 0, propagated to bit
  // position - 1 and killed at bit position, every bit above propagating. The corner is then
  // -2^position * column plus a remainder below 4. When rising is set, the sum generates at bit
  // position instead, with no carry below it, and propagates it to the top, so the corner is
  // (2^position - 1) * column plus the remainder. A carry passed over the killing bit in the first
  // form, or lost on its way to the top in the second, flips the corner's sign.
  function automatic plane_t column_difference(int column, int position, bit rising, longint unsigned split);
    plane_t result;
    longint from_c;  // floor(C / column)
    longint from_a;  // A
    from_c = rising ? 0 : 1;
    from_a = rising ? 0 : 1;
    for (int index = rising ? 0 : 1; index < position; index++)
      if (split[index])
        from_c += longint'(1) <<< index;
      else
        from_a += longint'(1) <<< index;
    if (rising) begin
      from_c += longint'(1) <<< position;
      from_a -= longint'(1) <<< position;
    end else begin
      from_a -= longint'(1) <<< (position + 1);
    end
    result.a = from_a;
    result.b = 0;
    result.c = from_c * longint'(column) + longint'(split[63:62]);
    return result;
  endfunction

  // Difference plane with B = 0 whose value at corner column x = column is value.
  function automatic plane_t level_difference(int column, longint value, longint slope);
    plane_t result;
    result.a = slope;
    result.b = 0;
    result.c = value - longint'(column) * slope;
    return result;
  endfunction

  // A stored coefficient for a wide incoming one, chosen bit by bit, so that the difference
  // generates a carry at a bit below 35 where the incoming coefficient is 1, and either
  // propagates it to the top or kills it at a higher bit below 35 where the incoming one is 0.
  // Below the generating bit each bit propagates, or kills where the incoming bit is 0. Returns 0
  // when the incoming coefficient has no 1 to generate from.
  function automatic bit carry_stored(longint incoming, longint unsigned choice, output longint stored);
    logic signed [COEF_WIDTH-1:0] word;
    int ones[$];
    int zeros[$];
    int generate_bit;
    int pick;
    word = COEF_WIDTH'(incoming);
    stored = incoming;
    for (int index = 0; index < 35; index++)
      if (word[index])
        ones.push_back(index);
      else
        zeros.push_back(index);
    if (ones.size() == 0)
      return 1'b0;
    pick = int'(choice % longint'(ones.size()));
    generate_bit = ones[pick];
    word[generate_bit] = 1'b0;
    if (choice[63]) begin
      int above[$];
      foreach (zeros[position])
        if (zeros[position] > generate_bit)
          above.push_back(zeros[position]);
      if (above.size() > 0) begin
        pick = int'((choice >> 8) % longint'(above.size()));
        word[above[pick]] = 1'b1;
      end
    end
    for (int index = 0; index < generate_bit; index++)
      if (!word[index] && choice[20 + index])
        word[index] = 1'b1;
    stored = longint'(word);
    return 1'b1;
  endfunction

  // INCOMING PLANES

  function automatic logic [PLANE_WIDTH-1:0] incoming_plane(
    inout longint unsigned        state,
    input longint unsigned        seed,
    input bit                     extreme,
    input logic [ADDR_WIDTH-1:0]  addr,
    input logic [TILES-1:0]       mask,
    input logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth
  );
    longint unsigned choice;
    int tile;
    logic [RECORD_WIDTH-1:0] record;
    plane_t target;
    plane_t result;
    longint delta_a;
    longint delta_b;
    longint delta_c;
    int scale;

    choice = next_random(state);
    if (extreme && choice % 3 == 0) begin
      case ((choice >> 4) % 3)
        0: begin
          result.a = COEF_MAX;
          result.b = COEF_MAX;
          result.c = COEF_MAX;
        end
        1: begin
          result.a = COEF_MIN;
          result.b = COEF_MIN;
          result.c = COEF_MIN;
        end
        default: begin
          result.a = extreme_value(next_random(state));
          result.b = extreme_value(next_random(state));
          result.c = extreme_value(next_random(state));
        end
      endcase
      return pack_plane(result);
    end

    // target tile
    tile = int'((choice >> 8) % TILES);
    if (mask != '0)
      while (!mask[tile])
        tile = (tile + 1) % TILES;
    record = stored_record(seed, extreme, addr, tile);
    if (record[REC_STATE +: 2] == STATE_CLEAR || (choice >> 12) % 5 == 0) begin
      target.a = 0;
      target.b = 0;
      target.c = longint'(clear_depth) * (longint'(1) <<< FRACTION_BITS);
    end else begin
      if ((choice >> 16) % 2 == 0)
        target = unpack_plane(record[REC_PLANE0 +: PLANE_WIDTH]);
      else
        target = unpack_plane(record[REC_PLANE1 +: PLANE_WIDTH]);
    end

    // perturbation
    scale = int'((choice >> 20) % 21);
    case ((choice >> 28) % 8)
      0: begin
        delta_a = 0;
        delta_b = 0;
        delta_c = 0;
      end
      1: begin
        int corner_x;
        int corner_y;
        delta_a = spread(next_random(state), scale);
        delta_b = spread(next_random(state), scale);
        corner_x = 4 * int'((choice >> 36) % 3);
        corner_y = 4 * int'((choice >> 40) % 3);
        delta_c = -(delta_a * longint'(corner_x) + delta_b * longint'(corner_y));
      end
      default: begin
        delta_a = spread(next_random(state), scale);
        delta_b = spread(next_random(state), scale);
        delta_c = spread(next_random(state), scale + 4);
      end
    endcase

    // back to the block origin
    result.a = clamp(target.a + delta_a);
    result.b = clamp(target.b + delta_b);
    result.c = clamp(target.c + delta_c - 8 * longint'(tile % 4) * result.a - 8 * longint'(tile / 4) * result.b);
    return pack_plane(result);
  endfunction

endpackage
