task automatic dma_rule_run(input string name, output bit known);
  known = 0;
endtask
