package puffin_dts_saturated_zs_pkg;

  import puffin_dts_stimulus_pkg::*;

  class saturated_zs_stimulus extends puffin_stimulus;

    function new(int seed);
      super.new(seed);
    endfunction

    // SATURATED PAIRS
    // The two tracks cross beyond the end of the zs range, mostly just past it, so that they
    // are still close at the saturated zs and the pair chi2 stays low enough to pass. The
    // slope difference is bounded so that the offset at z = 0 stays inside 16 bits, and kept
    // above 160 so that no parallel limit up to 64 rejects the pair.
    function void saturated_pair(bit high, output track_fields_t first, output track_fields_t second);
      int crossing;
      int bound;
      int slope_x;
      int slope_y;
      int offset_x;
      int offset_y;
      int miss;

      crossing = 32768 + (chance(60) ? range(1, 3000) : range(3000, 90000));
      bound = 26000 * 1024 / crossing;
      if (!high)
        crossing = -crossing;
      do begin
        slope_x = range(-bound, bound);
        slope_y = range(-bound, bound);
      end while (slope_x * slope_x + slope_y * slope_y < 160 * 160);

      miss = chance(50) ? range(0, 300) : range(300, 1500);
      offset_x = -(slope_x * crossing) / 1024 + spread(miss);
      offset_y = -(slope_y * crossing) / 1024 + spread(miss);

      random_covariance(0, second);
      if (chance(60)) begin
        second.ctxtx = range(1000, 4095);
        second.ctyty = range(1000, 4095);
      end
      second.tx = range(-3000, 3000);
      second.ty = range(-3000, 3000);
      second.x = range(clamp(-32768 - offset_x, -32768, 32767), clamp(32767 - offset_x, -32768, 32767));
      second.y = range(clamp(-32768 - offset_y, -32768, 32767), clamp(32767 - offset_y, -32768, 32767));
      second.id = 0;

      first = second;
      random_covariance(0, first);
      first.ctxtx = second.ctxtx;
      first.ctyty = second.ctyty;
      first.tx = second.tx + slope_x;
      first.ty = second.ty + slope_y;
      first.x = second.x + offset_x;
      first.y = second.y + offset_y;
    endfunction

    // EVENTS
    // Saturated pairs at both ends among tracks from a secondary vertex, which form ordinary
    // pairs, and prompt tracks that the cut removes. The order is shuffled so that saturated
    // pairs meet every position of the sorter's walk.
    function void make_saturated_event(output logic [143:0] tracks[$], output logic [143:0] vertices[$]);
      vertex_fields_t slot[16];
      vertex_fields_t secondary;
      track_fields_t shapes[$];
      track_fields_t first;
      track_fields_t second;
      track_fields_t swap;
      int vertex_count;
      int id_base;
      int other;

      tracks.delete();
      vertices.delete();
      vertex_count = chance(70) ? 16 : range(1, 16);
      for (int k = 0; k < 16; k++)
        slot[k] = primary_vertex(k, 0);
      for (int k = 0; k < vertex_count; k++)
        vertices.push_back({96'h0, pack_vertex(slot[k])});

      repeat (range(1, 5)) begin
        saturated_pair(chance(50), first, second);
        shapes.push_back(first);
        shapes.push_back(second);
      end
      secondary = secondary_near(slot[range(0, vertex_count - 1)]);
      repeat (range(0, 4))
        shapes.push_back(track_through(secondary, 1, 1, 0));
      repeat (range(0, 2))
        shapes.push_back(junk_track());
      repeat (range(0, 36))
        shapes.push_back(track_through(slot[range(0, vertex_count - 1)], 3, 1, 0));

      for (int k = shapes.size() - 1; k > 0; k--) begin
        other = range(0, k);
        swap = shapes[k];
        shapes[k] = shapes[other];
        shapes[other] = swap;
      end

      id_base = range(0, 4095);
      foreach (shapes[k]) begin
        shapes[k].id = (id_base + k) % 4096;
        tracks.push_back(pack_track(shapes[k]));
      end
    endfunction

    // SETTINGS
    // Every eight limits hold 0x7FFF, 0x8000, 0xFFFF and 0 once each, one limit near the
    // 0x7FFF and 0x8000 edge, one in the range of ordinary zs and two from the whole range,
    // in a random order.
    int limit_kinds[$];

    function logic [15:0] z_limit();
      int other;
      int swap;
      if (limit_kinds.size() == 0) begin
        limit_kinds = '{0, 1, 2, 3, 4, 5, 6, 7};
        for (int k = 7; k > 0; k--) begin
          other = range(0, k);
          swap = limit_kinds[k];
          limit_kinds[k] = limit_kinds[other];
          limit_kinds[other] = swap;
        end
      end
      case (limit_kinds.pop_front())
        0: return 16'h7FFF;
        1: return 16'h8000;
        2: return 16'hFFFF;
        3: return 16'h0000;
        4: return 16'(range(32760, 32775));
        5: return 16'(range(1, 3500));
        default: return 16'(range(0, 65535));
      endcase
    endfunction

    function logic [15:0] pair_threshold();
      int pick;
      pick = range(0, 99);
      if (pick < 45)
        return 16'(range(256, 2048));
      if (pick < 90)
        return 16'(range(2048, 16384));
      return 16'hFFFF;
    endfunction

  endclass

endpackage
