  task automatic run_link_states();

    power_up(4);
  endtask
