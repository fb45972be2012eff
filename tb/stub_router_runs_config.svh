  task automatic run_config_path();

  endtask
