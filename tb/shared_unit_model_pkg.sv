package shared_unit_model_pkg;

  import link_pkg::*;

  typedef struct {
    int core;
    int cause;
    int count;
  } alarm_t;

  class shared_unit_model;

    logic [1:0] cache_enable[NUM_CORES];
    logic [15:0] error_count[NUM_CORES];
    logic [15:0] error_threshold[NUM_CORES];
    bit inject_armed[NUM_CORES];
    bit stopped[NUM_CORES];
    bit alarm_sent[NUM_CORES];
    bit threshold_alarm_blocked[NUM_CORES];
    alarm_t expected_alarms[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int core = 0; core < NUM_CORES; core++) begin
        cache_enable[core] = 2'b11;
        error_count[core] = 0;
        error_threshold[core] = 0;
        inject_armed[core] = 0;
        stopped[core] = 0;
        alarm_sent[core] = 0;
        threshold_alarm_blocked[core] = 0;
      end
      expected_alarms.delete();
    endfunction

    function void config_write(int core, logic [7:0] register_index, logic [31:0] value);
      if (core >= NUM_CORES)
        return;
      case (register_index)
        REG_CACHE_ENABLE: cache_enable[core] = value[1:0];
        REG_ERROR_COUNT: begin
          error_count[core] = value[15:0];
          alarm_sent[core] = 0;
          threshold_alarm_blocked[core] = 0;
        end
        REG_ERROR_THRESHOLD: begin
          error_threshold[core] = value[15:0];
          alarm_sent[core] = 0;
          threshold_alarm_blocked[core] = 0;
        end
        REG_INJECT: inject_armed[core] = 1;
        default: ;
      endcase
    endfunction

    // the value a CONFIG_READ must return, and which bits of it are specified
    function logic [31:0] config_value(int core, logic [7:0] register_index);
      case (register_index)
        REG_CACHE_ENABLE: return {30'b0, cache_enable[core]};
        REG_ERROR_COUNT: return {16'b0, error_count[core]};
        REG_ERROR_THRESHOLD: return {16'b0, error_threshold[core]};
        REG_INJECT: return {inject_armed[core], 31'b0};
        REG_STATUS: return {30'b0, alarm_sent[core], stopped[core]};
        default: return 0;
      endcase
    endfunction

    function logic [31:0] config_mask(logic [7:0] register_index);
      if (register_index == REG_INJECT)
        return 32'h8000_0000;
      return 32'hFFFF_FFFF;
    endfunction

    function void injection_fired(int core);
      inject_armed[core] = 0;
    endfunction

    function void count_errors(int core, int errors);
      for (int event_index = 0; event_index < errors; event_index++) begin
        if (error_count[core] != 16'hFFFF)
          error_count[core]++;
        if (error_threshold[core] != 0 && error_count[core] == error_threshold[core]
            && !threshold_alarm_blocked[core]) begin
          alarm_t alarm;
          alarm.core = core;
          alarm.cause = 1;
          alarm.count = error_count[core];
          expected_alarms.push_back(alarm);
          threshold_alarm_blocked[core] = 1;
          alarm_sent[core] = 1;
        end
      end
    endfunction

    function void core_stops(int core);
      alarm_t alarm;
      stopped[core] = 1;
      alarm_sent[core] = 1;
      alarm.core = core;
      alarm.cause = 2;
      alarm.count = -1;
      expected_alarms.push_back(alarm);
    endfunction

  endclass

endpackage
