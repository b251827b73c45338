s/M_CLEAR:   if (m_settle == 3'(SETTLE)) m_state_next = M_DROP;/M_CLEAR:   if (m_settle == 3'(SETTLE + 1)) m_state_next = M_DROP;/
