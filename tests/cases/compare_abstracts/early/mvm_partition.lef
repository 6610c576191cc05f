# Test input written for scripts/compare_abstracts.sh (not a real view)
VERSION 5.8 ;
MACRO mvm_partition
  CLASS BLOCK ;
  SIZE 206.064 BY 118.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 102.036 0 102.084 0.08 ;
    END
  END clk
  OBS
    LAYER M4 ;
     RECT  1.08 0 204.984 117.743 ;
    LAYER M5 ;
     RECT  1.08 0 204.984 117.743 ;
  END
END mvm_partition
END LIBRARY
