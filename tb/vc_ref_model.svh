// one shaded vertex of one engine, from its miss until its slot is free again
class vc_vertex;

  int engine;
  bit [31:0] index;
  int slot;
  bit requested;
  bit written;
  longint written_cycle;
  bit in_cache;
  bit released;
  int refs;
  int output_refs;

  // entries that the missing triangle replaced; they leave the cache once
  // this, its last miss, has its shade request, because a triangle takes
  // its slots before its misses enter the cache
  vc_vertex evictions[$];

  function new(int engine, bit [31:0] index);
    this.engine = engine;
    this.index = index;
    slot = -1;
    requested = 0;
    written = 0;
    written_cycle = -1;
    in_cache = 1;
    released = 0;
    refs = 0;
    output_refs = 0;
  endfunction

endclass

class vc_triangle;

  int engine;
  int number;
  bit [31:0] index[3];
  vc_vertex vertex[3];
  int misses;
  longint accept_cycle;
  longint output_cycle;
  int api;
  int beats_pending;
  bit retired;

  function new(int engine, int number, bit [31:0] first, bit [31:0] second, bit [31:0] third);
    this.engine = engine;
    this.number = number;
    index[0] = first;
    index[1] = second;
    index[2] = third;
    misses = 0;
    accept_cycle = -1;
    output_cycle = -1;
    api = -1;
    beats_pending = 0;
    retired = 0;
  endfunction

  function bit [95:0] data();
    return {index[2], index[1], index[0]};
  endfunction

  function bit [25:0] handle();
    bit [25:0] result;
    result[25:24] = 2'(engine);
    for (int c = 0; c < 3; c++)
      result[8*c +: 8] = 8'(vertex[c].slot);
    return result;
  endfunction

  // each vertex once, for reference counts
  function void distinct(ref vc_vertex list[$]);
    list.delete();
    for (int c = 0; c < 3; c++) begin
      bit seen;
      seen = 0;
      foreach (list[i])
        if (list[i] == vertex[c])
          seen = 1;
      if (!seen)
        list.push_back(vertex[c]);
    end
  endfunction

endclass

// the cache of one engine as the specification defines it: the CAM_ENTRIES
// most recently missed distinct indices, replaced first in, first out
class vc_cache_model;

  vc_vertex entries[$];
  vc_vertex held[bit [31:0]];

  function void clear();
    foreach (entries[i])
      entries[i].in_cache = 0;
    entries.delete();
    held.delete();
  endfunction

  // looks the three corners up, then enters the misses in corner order
  function void lookup(vc_triangle triangle, ref vc_vertex misses[$]);
    vc_vertex evicted[$];
    vc_vertex found;
    bit [31:0] index;
    misses.delete();

    for (int c = 0; c < 3; c++) begin
      found = null;
      if (held.exists(triangle.index[c]))
        found = held[triangle.index[c]];
      foreach (misses[m])
        if (misses[m].index == triangle.index[c])
          found = misses[m];
      if (found == null) begin
        index = triangle.index[c];
        found = new(triangle.engine, index);
        misses.push_back(found);
      end
      triangle.vertex[c] = found;
    end

    foreach (misses[m]) begin
      entries.push_back(misses[m]);
      held[misses[m].index] = misses[m];
      if (entries.size() > cam_entries) begin
        found = entries.pop_front();
        held.delete(found.index);
        evicted.push_back(found);
      end
    end

    triangle.misses = misses.size();
    if (misses.size() > 0)
      misses[misses.size() - 1].evictions = evicted;
  endfunction

endclass
