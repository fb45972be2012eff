  task automatic run_port_paths();

  endtask
