// Label table cases

  function automatic bit rows_free(frame_t f, frame_t previous, int c, int low, int high);
    for (int r = low; r <= high; r++)
      if (!pixel_free(f, previous, c, r))
        return 0;
    return 1;
  endfunction

  // After rst_n the free map is whole and nothing expires for ten frames, so the n-th fresh run
  // takes label n-1. Every 41st run from the 21st on is a five-row track, which puts flagged roots
  // on labels 20 to 225 among lone pixels. Each track must expire on its own last frame and send
  // its record, with its label as the root, while the pixels around it are freed and another root
  // is touched in every frame.
  task automatic spread_label_cases();
    frame_t f;
    frame_t previous;
    int placed = 0;
    int spot_column = -1;
    int spot_row = -1;
    int roots_before = root_seen.size();
    int roots [$];
    mark_triggers();

    // lone pixels and tracks, in run order
    previous = '0;
    while (placed < 230) begin
      f = '0;
      for (int c = 0; c < COLUMNS && placed < 230; c++) begin
        int wanted = (c % 5 == 0) ? 2 : 1;
        for (int r = 0; r < ROWS && wanted > 0 && placed < 230; r++) begin
          int high = (placed % 41 == 20) ? r + 4 : r;
          if (high < ROWS && rows_free(f, previous, c, r, high)) begin
            f = set_run(f, c, r, high);
            wanted--;
            placed++;
          end
        end
      end
      previous = f;
      send_frame(f);
    end

    // a pixel in every frame while the tracks expire
    for (int c = 0; c < COLUMNS && spot_column < 0; c++)
      for (int r = 0; r < ROWS && spot_column < 0; r++)
        if (pixel_free('0, previous, c, r)) begin
          spot_column = c;
          spot_row = r;
        end
    f = '0;
    f[spot_column][spot_row] = 1'b1;
    for (int k = 0; k < 16; k++)
      send_frame(f);
    wait_beats();
    if (model.fresh_labels != 231)
      report_error($sformatf("bench: spread label case gives %0d fresh labels in the model, not 231",
                             model.fresh_labels));
    expect_model_triggers(6, "tracks spread over the labels");
    run_out();
    for (int i = roots_before; i < root_seen.size(); i++)
      roots.push_back(root_seen[i]);
    roots.sort();
    if (roots.size() != 6 || roots[0] != 20 || roots[1] != 61 || roots[2] != 102 || roots[3] != 143 || roots[4] != 184
        || roots[5] != 225) begin
      string text = "";
      foreach (roots[i])
        text = {text, $sformatf(" %0d", roots[i])};
      report_error($sformatf("spread label case: records on root labels%s, expected 20 61 102 143 184 225", text));
    end
  endtask
